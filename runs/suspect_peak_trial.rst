Trial: peak selection that weighs a start on a slot's grid against its neighbours
=================================================================================

Resolution case 3m stamps a 112-bit squitter one sample late. Its pulses start 0.613 of a sample after set 9085, and set 9087 lies on the chip grid of the open 112-bit slot at 8042. The candidates at 9085 and 9086 lie off that grid with a slot relevant, so their amplitude is ``E``, the edge amplitude, which a pulse that starts between samples splits over two starts (1,112 and 1,767). The candidate at 9087 is aligned, so its amplitude is ``P'`` (2,381): the energy of a window 1.4 samples late plus 300 of the slot's own pulse that spills into its weakest pulse chip. Peak selection keeps the greater amplitude within four starts and releases 9087. The trace below is from a probe copy of the correlator in RTL simulation, read in each decision cycle.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 14 44

   * - Start
     - ``Pmin``
     - Amplitude
     - Suspect
     - Outcome
   * - 9085
     - 4,874
     - 1,112 (``E``)
     - no
     - pending
   * - 9086
     - 3,981
     - 1,767 (``E``)
     - no
     - replaces 9085
   * - 9087
     - 2,381
     - 2,381 (``P'``)
     - yes
     - replaces 9086, released

Three rules were tried on top of the RTL of commit ee02a00, each in a scratch copy of the correlator's replacement condition:

* A: an aligned candidate whose pending rival used ``E`` is weighed against that rival's ``P'``.
* B: a suspect candidate never replaces a pending candidate that is not suspect.
* C: a suspect candidate replaces a pending candidate that is not suspect only when its amplitude is more than twice the pending one's, since ``E`` can read as low as half the pulse energy (Preamble correlator, Limits).

Each was judged on the twelve bench runs and on a scratch sweep outside the bench: 132 pairs of DF11 squitters in sector 1, the second 2 to 12 samples after the first at 0.5 to 2.3 times its level, alone or with a 112-bit squitter on the grid of either, and 100 cases of a DF11 whose pulses start 0.05 to 0.95 of a sample after its set, zero to four samples and three chips beyond the chip grid of a 112-bit squitter that itself starts 0.293 of a sample after its set. The sweep's messages are lost or stamped off their start as counted below, against the RTL of ee02a00.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 42

   * - RTL
     - 3m
     - Sweep: lost
     - Sweep: stamped off
     - Messages that ee02a00 delivers and the rule loses
   * - ee02a00
     - fails (9087)
     - 153
     - 6
     - none
   * - A
     - passes
     - 157
     - 3
     - 10, six of them in pairs 2 to 4 samples apart with the first on the 112-bit slot's grid
   * - B
     - passes
     - 158
     - 3
     - 7, all with the second message one sample before the 112-bit slot's grid
   * - C
     - passes
     - 154
     - 3
     - 2, a DF11 at 300 a sample whose pulses start 0.35 and 0.45 of a sample after set 520, one sample before the grid

The three late timestamps of the sweep that each rule mends are the same kind as 3m. The losses come from the other side of the grid. There the message's best start is the one on the grid, which is suspect because the slot's data puts edges in its chips 4 and 5, and the start before it is not suspect and reads a low ``E``. In the two cases that rule C loses, that start, 520, reads 65% and 55% of the pulse energy (``E`` 977 and 827). Rule C releases it, and its slot does not decode the message, while the RTL of ee02a00 releases 521 (``P'`` 1,305 and 1,335), whose record passes with one bit corrected. None of the rules was adopted, because each loses messages that the RTL before it delivers. In the resolution run each passes 3m and 3l and fails 3a, 3c, 3d and 3j as before (13 checks). The workload run fails with the same 7 lines, and the overlap, sectors and release runs pass. The other seven runs, the ten-slot build, gate-level simulation and the flow were not run on the rules.

The sweep shows that peak selection among neighbouring starts needs one amplitude that reads the same kind of energy at every start. ``E`` under-reads a pulse that starts between samples, and ``P'`` on a slot's grid holds energy of that slot. A figure that sums the edges of two neighbouring starts, or a ``P'`` from which the slot's expected energy is taken, was not tried.
