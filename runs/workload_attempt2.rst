Workload run: explained test on the pulse-chip sum
==================================================

With the noise floor held while slots are open (attempt 1, Workload run: noise floor under deep overlap), the six-deep traffic of the workload run (``+test=workload +seed=1``) still loses squitters at the correlator's screening tests. Squitter 5 of each sector, 15.5 dB below squitter 0 on its grid, is dropped first, and squitter 6 (4000 a sample) follows because the explained test compares its weakest pulse chip with ``S + floor(H / 4)``, in which squitters 2 to 4 off its grid count at their whole amplitude. Every later loss follows from these two. This second attempt changes the explained test and leaves the other tests, ``S`` and the masked-edge credit as they were.

Rule
----

A candidate on a slot's grid with ``H`` above 0 now qualifies at the explained test only when both of the following hold.

* ``Psum > 4 (S + floor(H / 4))``, where ``Psum`` is the sum of the four pulse chips.
* ``E > S_G + floor(S_G / 4)``, where ``E = max(0, floor(5 Wmax / 2))`` and ``S_G`` is the sum of the amplitudes of the relevant slots on the grid.

The relevant slots put at most ``S`` into any chip, so a candidate made of slot energy alone has ``Psum`` of at most ``4S`` and is dropped as before. Every relevant slot stays in ``S`` at its whole amplitude (DR-29), ``S`` is unchanged for the quiet test and the refusal of the masked-edge credit (DR-30), and ``S_G`` is a separate figure used by the explained test alone. The sum is compared instead of ``Pmin`` because ``Pmin`` is taken at the pulse chip where the slots put the least, while a candidate's own pulse adds its amplitude to all four. A slot off the grid fills a whole chip only across a bit boundary with bits 0 then 1, which cannot happen in two pulse chips one bit apart, so its share averaged over the four pulse chips is at most 0.85 of its amplitude for whole-sample starts.

The second condition is needed because the sum alone let a new squitter through one sample early. With the sum alone (scratch variant, seed 1), squitter 6 of sector 0 was taken at start 12,408, on the grid of squitter 4, with amplitude 30,727. That candidate holds squitter 6's energy but none of its edges (``E`` 4,792 against ``S_G`` 4,816), won the peak selection over the true start (amplitude 19,119) and inflated ``S`` for every later squitter of the sector. A slot on the grid raises ``E`` by at most its amplitude and energy off the grid adds nothing to it. For the trial the rule was also written into a copy of the Preamble correlator document (sections Chip energy, Screening against open slots, Decision and Limits). The reference model has no correlator, so it is unchanged.

The RTL keeps ``Psum`` in a 21-bit register loaded in cycles 1 to 4 through its own clock gate, adds ``S_G`` to the slot pass and the screen, and makes the edge comparison in cycle 8 from ``E`` and the screened ``S_G``. A Yosys generic synthesis of the correlator alone gave 9,414 cells and 1,776 flops against 8,893 and 1,714 before, not mapped to the library.

Results
-------

The granted count of the testbench includes detections of no message. The split comes from a scratch copy of the correlator with ``$display`` probes, which matches each detection taken by the allocator within one sample of a squitter's start, as in attempt 1. Such a detection can still be refused a slot by the allocator (squitter 7 of sector 0 in seed 1, taken with an amplitude of 30,372).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (RTL simulation, workload seed 1)
     - Attempt 1
     - Attempt 2
   * - granted, as the testbench counts (64 expected)
     - 54
     - 58
   * - of which squitters of the traffic (probe)
     - 29
     - 34
   * - of which detections of no message (probe)
     - 25
     - 24
   * - slots open at once (24 expected)
     - 20
     - 22
   * - records that no case expects
     - 6 (ts 7016, 13202, 13249, 13319, 13731, 13774)
     - 6 (ts 7016, 13062, 13221, 13319, 13382, 13774)
   * - highest ``NOISE`` with slots open
     - 0, 1, 1, 0
     - 0, 1, 1, 0
   * - failed checks of the workload run
     - 8 of 3011
     - 8 of 3011
   * - other nine bench cases
     - pass
     - pass

Lines of attempt 2::

   six-deep traffic: 22 of 24 slots open at once, 58 of 64 squitters granted
   check failed [workload]: squitters of the six-deep traffic granted: expected 64 (0x40), seen 58 (0x3a)
   check failed [workload]: failed record that no case expects: sector 0 slot 1 seq 97 ts 13062 amp 3340  long crc_ok 0 ...

.. list-table:: Workload seeds 2 and 3 (RTL simulation)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - Seed 2, attempt 1
     - Seed 2, attempt 2
     - Seed 3, attempt 1
     - Seed 3, attempt 2
   * - granted, as the testbench counts
     - 34
     - 46
     - 49
     - 48
   * - of which squitters of the traffic (probe)
     - 26
     - 28
     - 24
     - 31
   * - slots open at once
     - 20
     - 23
     - 21
     - 24
   * - records that no case expects
     - 4
     - 5
     - 2
     - 1
   * - failed checks
     - 6 of 2975
     - 7 of 2975
     - 4 of 3058
     - 2 of 3057

In seed 3 attempt 2 opens all 24 slots, and the run fails on the granted count (48) and one record of no message. In seed 2 it grants two more squitters of the traffic but ten more detections of no message than attempt 1, and one more record that no case expects (ts 12924, sector 3).

Spacings and the first loss
---------------------------

A scratch copy of the testbench with the spacing of the six-deep traffic as a plusarg ran spacings of 105 to 108 samples with seeds 1 to 3 on both attempts (12 runs each). Over the 768 squitters sent, attempt 2 took 322 squitters of the traffic against 283, gave 165 detections of no message against 180 and 35 records that no case expects against 42. It was not better in every run: at spacing 108 and seed 1 it gave 34 detections of no message against 22, and its granted count reached 64 with 30 squitters of the traffic, so that check of the testbench passed on a wrong split. In every sector of every run the first loss is squitter 5, on the grid of squitter 0 and 15.5 dB below it, dropped by the edges test and the own-data or explained test as in attempt 1. The edge condition alone decided the loss of two squitters of the traffic in the 12 runs, both squitter 14 at spacing 108, late in a cascade.

The case asked by DR-29 was run from a scratch case: in every sector a DF17 at 4000, a DF17 at 2800 off its grid and a DF11 at 1960 beside the grid of the second, 12 times with changing offsets, seeds 11 and 12. Both attempts gave detections of no message there, on the grid of the strongest DF17: attempt 1 gave 7 and 6 of 144 messages, attempt 2 gave 6 and 6, with the same starts in seed 12. That case therefore fails on attempt 1 as well.

Two narrower figures for the explained test were also simulated on scratch copies and dropped. A sum with slots one sample beside the grid at their whole amplitude and the others at 7/8 granted 67 in seed 1 with 34 detections of no message. Weights of 15/16 and 13/16, just above the averages that half-sample starts allow, granted 68 and gave four records of no message in the busy phase (ts 289, 303, 1982, 1989), which DR-29 foresaw.

Losses left
-----------

Energy is in chip-energy units, ``Pmin`` at the squitter's own start, and each relevant slot is given with the amplitude that the correlator holds for it and ``u mod 5`` for the squitter's start. Slots named k are detected squitters of the sector, and the others are detections of no message, named by their start.

.. list-table:: Squitters lost (RTL simulation, workload seed 1, attempt 2)
   :header-rows: 1
   :widths: 6 4 8 8 8 16 32 18

   * - Sector
     - k
     - Start
     - Energy
     - Pmin
     - Tests failed
     - Relevant slots, amplitude (u mod 5)
     - Cause
   * - 0
     - 5
     - 12,301
     - 3,360
     - 17,120
     - edges, explained
     - k0 20,016 (4), k2 9,816 (3), k3 6,888 (0), k1 14,008 (1), k4 4,816 (2)
     - on the grid of k0 and 15.5 dB below it
   * - 0
     - 8
     - 12,625
     - 9,800
     - 24,810
     - quiet, explained
     - k3 6,888 (4), k6 19,112 (0), k4 4,816 (1)
     - k7 without a slot in its quiet chips, k6 beside the grid in ``S``
   * - 0
     - 9
     - 12,733
     - 6,860
     - 20,907
     - quiet
     - k4 4,816 (4), k6 19,112 (3)
     - pulses of lost squitters in its quiet chips
   * - 0
     - 11
     - 12,944
     - 3,360
     - 20,118
     - edges, own-data, explained
     - false 12759 14,208 (4), k6 19,112 (4), false 12870 9,800 (3)
     - ``S`` holds a false slot or a wrong amplitude
   * - 0
     - 12
     - 13,052
     - 20,000
     - 28,288
     - quiet-edges
     - false 12759 14,208 (2), false 12870 9,800 (1)
     - edges of lost squitters in chip 4 or 5
   * - 0
     - 13
     - 13,160
     - 14,000
     - 32,415
     - explained
     - false 12870 9,800 (4), false 12759 14,208 (0), false 13062 26,720 (2)
     - ``S`` holds a false slot or a wrong amplitude
   * - 0
     - 14
     - 13,268
     - 9,800
     - 28,474
     - quiet-edges
     - false 12759 14,208 (3), false 13062 26,720 (0), false 12870 9,800 (2), false 13221 4,816 (1)
     - edges of lost squitters in chip 4 or 5
   * - 0
     - 15
     - 13,371
     - 6,860
     - 24,357
     - explained
     - false 13221 4,816 (4), false 13062 26,720 (3), false 12870 9,800 (0), false 12759 14,208 (1)
     - ``S`` holds a false slot or a wrong amplitude
   * - 1
     - 5
     - 12,308
     - 3,360
     - 13,708
     - edges
     - k0 20,008 (4), k2 9,808 (3), k3 6,888 (0), k1 13,992 (1), k4 4,800 (2)
     - on the grid of k0 and 15.5 dB below it
   * - 1
     - 6
     - 12,416
     - 20,000
     - 31,140
     - explained
     - k1 13,992 (4), k3 6,888 (3), k4 4,800 (0), k2 9,808 (1)
     - on the grid of k1, pulse chips within ``4 (S + floor(H / 4))``
   * - 1
     - 9
     - 12,740
     - 6,860
     - 28,010
     - quiet
     - k4 4,800 (4), k7 21,680 (0)
     - pulses of lost squitters in its quiet chips
   * - 1
     - 11
     - 12,951
     - 3,360
     - 17,033
     - quiet, edges, quiet-edges
     - k10 6,496 (2), k7 21,680 (1)
     - pulses of lost squitters in its quiet chips, edges of lost squitters in chip 4 or 5
   * - 1
     - 13
     - 13,167
     - 14,000
     - 28,824
     - quiet, quiet-edges
     - k10 6,496 (3), k12 6,600 (2)
     - pulses of lost squitters in its quiet chips, edges of lost squitters in chip 4 or 5
   * - 1
     - 14
     - 13,275
     - 9,800
     - 29,088
     - quiet
     - k12 6,600 (0), k10 6,496 (1)
     - pulses of lost squitters in its quiet chips
   * - 1
     - 15
     - 13,378
     - 6,860
     - 20,952
     - explained
     - k10 6,496 (4), k12 6,600 (3), false 13319 32,016 (3)
     - ``S`` holds a false slot or a wrong amplitude
   * - 2
     - 5
     - 12,315
     - 3,360
     - 22,316
     - edges, own-data, explained
     - k0 20,008 (4), k2 9,808 (3), k3 6,864 (0), k1 14,000 (1), k4 4,824 (2)
     - on the grid of k0 and 15.5 dB below it
   * - 2
     - 7
     - 12,531
     - 14,000
     - 31,504
     - explained
     - k2 9,808 (4), k4 4,824 (3), k3 6,864 (1), k6 12,656 (2)
     - ``S`` holds a false slot or a wrong amplitude
   * - 2
     - 9
     - 12,747
     - 6,860
     - 19,619
     - quiet
     - k4 4,824 (4), k6 12,656 (3)
     - pulses of lost squitters in its quiet chips
   * - 2
     - 10
     - 12,850
     - 4,800
     - 9,532
     - quiet, quiet-edges
     - k4 4,824 (2), k6 12,656 (1)
     - pulses of lost squitters in its quiet chips, edges of lost squitters in chip 4 or 5
   * - 2
     - 11
     - 12,958
     - 3,360
     - 19,692
     - quiet, edges, explained
     - k6 12,656 (4)
     - ``S`` holds a false slot or a wrong amplitude, pulses of lost squitters in its quiet chips
   * - 2
     - 12
     - 13,066
     - 20,000
     - 35,299
     - quiet
     - none
     - pulses of lost squitters in its quiet chips
   * - 2
     - 13
     - 13,174
     - 14,000
     - 29,439
     - quiet
     - none
     - pulses of lost squitters in its quiet chips
   * - 2
     - 14
     - 13,282
     - 9,800
     - 22,785
     - quiet, edges
     - none
     - pulses of lost squitters in its quiet chips
   * - 2
     - 15
     - 13,385
     - 6,860
     - 15,611
     - quiet, edges
     - none
     - pulses of lost squitters in its quiet chips
   * - 3
     - 5
     - 12,322
     - 3,360
     - 19,222
     - edges, own-data, explained
     - k0 20,016 (4), k2 9,816 (3), k3 6,864 (0), k1 14,016 (1), k4 4,816 (2)
     - on the grid of k0 and 15.5 dB below it
   * - 3
     - 6
     - 12,430
     - 20,000
     - 26,646
     - explained
     - k1 14,016 (4), k3 6,864 (3), k4 4,816 (0), k2 9,816 (1)
     - on the grid of k1, pulse chips within ``4 (S + floor(H / 4))``
   * - 3
     - 9
     - 12,754
     - 6,860
     - 18,932
     - quiet, explained
     - k4 4,816 (4), k7 19,472 (0)
     - ``S`` holds a false slot or a wrong amplitude, pulses of lost squitters in its quiet chips
   * - 3
     - 11
     - 12,965
     - 3,360
     - 7,632
     - quiet, edges, quiet-edges
     - k10 6,480 (2), k7 19,472 (1)
     - pulses of lost squitters in its quiet chips, edges of lost squitters in chip 4 or 5
   * - 3
     - 14
     - 13,289
     - 9,800
     - 24,988
     - quiet-edges
     - false 13038 6,872 (0), k12 12,288 (0), k10 6,480 (1), k13 23,800 (2), false 13246 16,880 (2)
     - edges of lost squitters in chip 4 or 5
   * - 3
     - 15
     - 13,392
     - 6,860
     - 17,025
     - explained
     - k10 6,480 (4), false 13038 6,872 (3), k12 12,288 (3), k13 23,800 (0), false 13246 16,880 (0)
     - ``S`` holds a false slot or a wrong amplitude

Squitter 6 is now detected in sectors 0 and 2, in sector 2 by a margin of 102 (``Psum`` 156,086 against 155,984). In sectors 1 and 3 its pulse chips still sum to no more than ``4 (S + floor(H / 4))`` (142,460 against 155,944, and 154,388 against 156,064). In sector 2 it was taken with amplitude 12,656 instead of about 20,000, because its weakest pulse chip holds no pulse of squitter 1 while ``P' = Pmin - H`` subtracts that squitter's whole amplitude. Its data then lies above its own-data band and its energy above what ``S`` allows, and five detections of no message passed between 12,606 and 12,674, two on its own grid and three on the grids of squitters 2 and 3. They inflate ``S`` and fill the quiet chips of squitters 7 to 15. In sector 0 squitter 6 came out right (19,112), but squitter 7 was taken at 30,372 because squitter 6 fills its weakest pulse chip from beside the grid, and the allocator gave it no slot. A candidate on squitter 6's grid at 12,759 then fell just below that squitter's own-data band (14,209 against 14,334). From there the cascade is the one of attempt 1. Squitter 8 of sector 0 is lost with the amplitudes of its relevant slots right, but squitter 7 has no slot, so its pulses fill squitter 8's quiet chips, and squitter 6 beside the grid keeps ``Psum`` within the explained limit (125,831 against 130,152).

Judgement
---------

The change takes squitter 6 in 11 of the 48 sectors of the spacing study (none with attempt 1) and gains five squitters of the traffic in seed 1 and 39 over the 12 runs, with fewer detections and records of no message in total. It does not pass the workload run at any seed or spacing tried. Squitter 5 is lost first in every sector, and the amplitude ``P'`` taken on a slot's grid is wrong whenever the slot on the grid has no pulse in the weakest chip or a slot off the grid fills it (12,656 for a squitter of 20,000 and 30,372 for one of 14,000 in seed 1), so one recovered squitter often leads to the next loss. Both need the bits of the open slots, which the present screening does not have, as the proposal of Workload run: noise floor under deep overlap describes.

The change was not adopted: the design keeps the screening of attempt 1, and neither its RTL nor its document changed.

Not run
-------

The runs started from commit cd0d1f3, whose correlator is that of attempt 1 (72f2992). Attempt 1 was simulated again on that commit and gave exactly the figures of its record for seed 1. All figures are RTL simulations on Verilator with ``+define+FUNCTIONAL``. The ten bench cases ran once each on the RTL of attempt 2 without probes, with their own seeds, and workload seeds 2 and 3 once. Every case other than the workload run passed, among them ``overlap`` with its strong DF17s and ``full_reset`` with its stretch of noise alone, in which no record that no case expects came out. The spacing study and the DR-29 case ran on scratch copies of the testbench and of the correlator that select the rule by a plusarg, checked against the plain RTL on seed 1, where grants and failed checks were the same. The four-state simulation passed. DR-32's case (a strong slot with half-sample starts and a weak slot on its grid) was not run, since the masked-edge credit is unchanged. Sign-off, mutants, coverage, gate-level simulation, synthesis in the flow, equivalence and timing were not run. The new cycle-8 comparison and the pulse sum add about 62 flops to each correlator, and their timing is unknown.
