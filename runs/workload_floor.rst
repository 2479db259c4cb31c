Workload run: noise floor under deep overlap
============================================

The workload run of the testbench (``+test=workload +seed=1``) fails in its six-deep traffic, in which every sector receives 16 DF11 squitters, one every 107 samples, at 4000 x 0.7^(k mod 6) a sample. The testbench expects every one of the 64 squitters granted, all 24 slots open at once, no record that no case expects and, while a slot of a sector is open, no rise of that sector's ``NOISE`` register. Squitter k of sector s starts at sample ``t0 + 107 k + 7 s + (k mod 5)``, so squitter k + 5 starts on the chip grid of squitter k (``u mod 5 = 4``) and one sample beside the grids of squitters k + 2 and k + 3.

Cause
-----

The floor was the least chip energy of a block of five steps, averaged with a time constant of 320 samples. Six overlapping messages fill each other's empty chips, so the floor followed their energy. With the RTL of commit c34c79d (RTL simulation, workload seed 1, before), ``F`` rose from about 10 to between 8,657 and 10,531, and the threshold ``T = 3F`` then dropped all but the strongest squitters, mostly at the edges test::

   six-deep traffic: NOISE before '{'h1, 'h1, 'h1, 'h1}, highest with slots open '{'h449, 'h459, 'h46d, 'h52c}
   six-deep traffic: 19 of 24 slots open at once, 22 of 64 squitters granted
   check failed [workload]: polls at which NOISE[0] rose while its slots stayed open: expected 0 (0x0), seen 69 (0x45)

Fix
---

Attempt 1 is kept as the rule. In the first step of a block the floor update is skipped when a slot of the sector is open in cycle 0 and the block minimum ``M`` is greater than ``F``, so the floor can fall but not rise while slots are open and keeps the noise level measured before the traffic. The block minimum includes the chip of the decision cycle that can coincide with cycle 0, and the choice made in cycle 0 is kept in a register for cycle 1. The rule is described in the Preamble correlator document, sections Noise floor and Limits.

No second or third attempt was made. During the traffic the held floor stays at 8 or less, so the threshold is ``det_min`` (400) at every one of the 8,080 decisions of the traffic window that passed the energy test (probe of attempt 1), and a floor that only measures noise cannot change a decision except through the ``F`` term of the quiet test. The testbench also requires that the floor does not rise while a slot is open, which excludes a bounded rate of rise and an update by the energy that the slots cannot explain. Every squitter still lost and every detection of no message is decided by the screening tests, as the tables below show.

Results
-------

The granted count of the testbench is the number of detections less duplicates, so it includes detections of no message. The split comes from a scratch copy of the correlator with ``$display`` probes (decisions, grants, slot view), which matches each grant within one sample of a squitter's start.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (RTL simulation, workload seed 1)
     - Before (c34c79d)
     - Attempt 1
   * - granted, as the testbench counts (64 expected)
     - 22
     - 54
   * - of which squitters of the traffic (probe)
     - 19
     - 29
   * - of which detections of no message (probe)
     - 3
     - 25
   * - slots open at once (24 expected)
     - 19
     - 20
   * - highest ``F`` with slots open (probe)
     - 10,531
     - 8
   * - records that no case expects
     - 2 (ts 2104, 7016)
     - 6 (ts 7016, 13202, 13249, 13319, 13731, 13774)
   * - failed checks of the workload run
     - 12 of 3036
     - 8 of 3011
   * - other nine bench cases
     - pass
     - pass

Lines of attempt 1::

   six-deep traffic: NOISE before '{'h0, 'h1, 'h0, 'h0}, highest with slots open '{'h0, 'h1, 'h1, 'h0}
   six-deep traffic: 20 of 24 slots open at once, 54 of 64 squitters granted
   check failed [workload]: failed record that no case expects: sector 3 slot 3 seq 97 ts 13731 amp 1422 short crc_ok 0 ...

Diagnosis
---------

Energy is given in chip-energy units (five times the level a sample), ``Pmin`` at the squitter's own start, and each relevant slot with the amplitude that the correlator holds for it and ``u mod 5`` for the squitter's start. Slots named k are granted squitters of the sector, the others are detections of no message.

Two squitters of each sector are lost first, with every slot amplitude correct. Squitter 5 (672 a sample) starts on the grid of squitter 0 at 15.5 dB below it. The edges test drops it in every sector, and the own-data or explained test as well in three of them, as the Limits section of the Preamble correlator document describes for a weaker message on a slot's grid. Squitter 6 (4000 a sample) starts on the grid of squitter 1, and the explained test drops it because ``S`` also counts squitters 2 to 4 off the grid (for sector 0, ``Pmin`` 33,127 against ``S + H / 4`` = 35,528 + 3,502). Everything after follows from these losses. The lost squitter 6 and the slots off the grid put pulses into the pulse chips of squitter 7, whose amplitude is taken on the grid of squitter 2 with ``P'``, so it comes out as 30,368, 21,680 and 19,472 instead of about 14,000 in sectors 0, 1 and 3. The data of squitter 7 then falls below its own-data band and passes as preambles on its grid, and in sector 2 squitter 7 is lost at the quiet test. The false slots and the pulses of lost squitters in turn enter ``S``, the quiet chips and chips 4 and 5 of later squitters.

.. list-table:: Squitters lost (RTL simulation, workload seed 1, attempt 1)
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
     - 6
     - 12,409
     - 20,000
     - 33,127
     - explained
     - k1 14,008 (4), k3 6,888 (3), k4 4,816 (0), k2 9,816 (1)
     - on the grid of k1, with k2 to k4 off the grid counted in ``S``
   * - 0
     - 8
     - 12,625
     - 9,800
     - 24,810
     - explained
     - k3 6,888 (4), k4 4,816 (1), k7 30,368 (2)
     - ``S`` holds a false slot or an inflated amplitude
   * - 0
     - 9
     - 12,733
     - 6,860
     - 20,907
     - explained
     - k4 4,816 (4), k7 30,368 (0)
     - ``S`` holds a false slot or an inflated amplitude
   * - 0
     - 11
     - 12,944
     - 3,360
     - 20,118
     - edges, quiet-edges
     - false 12870 9,800 (3), false 12767 20,424 (1), k7 30,368 (1)
     - edges of lost squitters in chip 4 or 5
   * - 0
     - 12
     - 13,052
     - 20,000
     - 28,288
     - explained
     - false 12767 20,424 (4), k7 30,368 (4), false 12870 9,800 (1)
     - ``S`` holds a false slot or an inflated amplitude
   * - 0
     - 13
     - 13,160
     - 14,000
     - 32,415
     - explained
     - false 12870 9,800 (4), false 12767 20,424 (2)
     - ``S`` holds a false slot or an inflated amplitude
   * - 0
     - 14
     - 13,268
     - 9,800
     - 28,474
     - quiet-edges
     - false 12767 20,424 (0), false 13202 9,824 (0), false 12870 9,800 (2)
     - edges of lost squitters in chip 4 or 5
   * - 0
     - 15
     - 13,371
     - 6,860
     - 24,357
     - quiet-edges
     - false 12767 20,424 (3), false 13202 9,824 (3), false 12870 9,800 (0), false 13289 3,360 (1)
     - edges of lost squitters in chip 4 or 5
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
     - on the grid of k1, with k2 to k4 off the grid counted in ``S``
   * - 1
     - 8
     - 12,632
     - 9,800
     - 29,754
     - explained
     - k3 6,888 (4), k4 4,800 (1), k7 21,680 (2)
     - ``S`` holds a false slot or an inflated amplitude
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
     - 12
     - 13,059
     - 20,000
     - 28,283
     - explained
     - k7 21,680 (4), k10 6,496 (0)
     - ``S`` holds a false slot or an inflated amplitude
   * - 1
     - 13
     - 13,167
     - 14,000
     - 28,824
     - quiet-edges
     - k10 6,496 (3), false 13084 14,096 (2)
     - edges of lost squitters in chip 4 or 5
   * - 1
     - 14
     - 13,275
     - 9,800
     - 29,088
     - quiet
     - false 13084 14,096 (0), k10 6,496 (1)
     - pulses of lost squitters in its quiet chips
   * - 1
     - 15
     - 13,378
     - 6,860
     - 20,952
     - explained
     - k10 6,496 (4), false 13084 14,096 (3), false 13319 24,520 (3)
     - ``S`` holds a false slot or an inflated amplitude
   * - 2
     - 5
     - 12,315
     - 3,360
     - 22,316
     - edges, own-data, explained
     - k0 20,008 (4), k2 9,808 (3), k3 6,864 (0), k1 14,000 (1), k4 4,824 (2)
     - on the grid of k0 and 15.5 dB below it
   * - 2
     - 6
     - 12,423
     - 20,000
     - 26,661
     - explained
     - k1 14,000 (4), k3 6,864 (3), k4 4,824 (0), k2 9,808 (1)
     - on the grid of k1, with k2 to k4 off the grid counted in ``S``
   * - 2
     - 7
     - 12,531
     - 14,000
     - 31,504
     - quiet
     - k2 9,808 (4), k4 4,824 (3), k3 6,864 (1)
     - pulses of lost squitters in its quiet chips
   * - 2
     - 8
     - 12,639
     - 9,800
     - 29,150
     - explained
     - k3 6,864 (4), k4 4,824 (1), false 12596 20,632 (2)
     - ``S`` holds a false slot or an inflated amplitude
   * - 2
     - 9
     - 12,747
     - 6,860
     - 19,619
     - quiet, explained
     - k4 4,824 (4), false 12596 20,632 (0)
     - ``S`` holds a false slot or an inflated amplitude, pulses of lost squitters in its quiet chips
   * - 2
     - 10
     - 12,850
     - 4,800
     - 9,532
     - quiet, quiet-edges
     - false 12596 20,632 (3), k4 4,824 (2)
     - pulses of lost squitters in its quiet chips, edges of lost squitters in chip 4 or 5
   * - 2
     - 11
     - 12,958
     - 3,360
     - 19,692
     - quiet, edges, quiet-edges
     - false 12921 6,152 (1), false 12596 20,632 (1)
     - pulses of lost squitters in its quiet chips, edges of lost squitters in chip 4 or 5
   * - 2
     - 13
     - 13,174
     - 14,000
     - 29,439
     - quiet-edges
     - false 13115 4,808 (3), false 12921 6,152 (2), k12 14,664 (2), false 12596 20,632 (2)
     - edges of lost squitters in chip 4 or 5
   * - 2
     - 14
     - 13,282
     - 9,800
     - 22,785
     - quiet-edges
     - false 12921 6,152 (0), k12 14,664 (0), false 12596 20,632 (0), false 13115 4,808 (1), false 13249 16,800 (2)
     - edges of lost squitters in chip 4 or 5
   * - 2
     - 15
     - 13,385
     - 6,860
     - 15,611
     - explained
     - false 13115 4,808 (4), false 12921 6,152 (3), k12 14,664 (3), false 13249 16,800 (0), false 12596 20,632 (3)
     - ``S`` holds a false slot or an inflated amplitude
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
     - on the grid of k1, with k2 to k4 off the grid counted in ``S``
   * - 3
     - 8
     - 12,646
     - 9,800
     - 25,782
     - explained
     - k3 6,864 (4), k4 4,816 (1), k7 19,472 (2)
     - ``S`` holds a false slot or an inflated amplitude
   * - 3
     - 9
     - 12,754
     - 6,860
     - 18,932
     - quiet, explained
     - k4 4,816 (4), k7 19,472 (0)
     - ``S`` holds a false slot or an inflated amplitude, pulses of lost squitters in its quiet chips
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
     - k12 12,288 (0), k10 6,480 (1), k13 23,800 (2)
     - edges of lost squitters in chip 4 or 5
   * - 3
     - 15
     - 13,392
     - 6,860
     - 17,025
     - explained
     - k10 6,480 (4), k12 12,288 (3), k13 23,800 (0)
     - ``S`` holds a false slot or an inflated amplitude

.. list-table:: Detections of no message (RTL simulation, workload seed 1, attempt 1)
   :header-rows: 1
   :widths: 6 8 8 36 10 32

   * - Sector
     - Start
     - Amplitude
     - Relevant slots, amplitude (u mod 5)
     - Lost squitter on its grid
     - Passed as
   * - 0
     - 12,622
     - 10,752
     - k7 30,368 (4), k4 4,816 (3), k3 6,888 (1)
     - -
     - data of the lost k7 on the grid of k2, above its own-data band
   * - 0
     - 12,627
     - 21,151
     - k7 30,368 (4), k4 4,816 (3), k3 6,888 (1)
     - -
     - data of the lost k7 on the grid of k2, above its own-data band
   * - 0
     - 12,632
     - 7,779
     - k7 30,368 (4), k4 4,816 (3), k3 6,888 (1)
     - -
     - data of the lost k7 on the grid of k2, above its own-data band
   * - 0
     - 12,667
     - 7,779
     - k7 30,368 (4), k4 4,816 (3), k3 6,888 (1)
     - -
     - data of the lost k7 on the grid of k2, above its own-data band
   * - 0
     - 12,717
     - 13,645
     - k7 30,368 (4), k4 4,816 (3), k3 6,888 (1)
     - -
     - data of the lost k7 on the grid of k2, above its own-data band
   * - 0
     - 12,767
     - 20,428
     - k7 30,368 (4), k4 4,816 (3)
     - -
     - data of the lost k7 on the grid of k2, above its own-data band
   * - 0
     - 12,784
     - 26,171
     - k4 4,816 (0), false 12767 20,424 (1), k7 30,368 (1)
     - k6
     - data of a lost squitter with no slot on its grid, quiet-edges test passed
   * - 0
     - 12,870
     - 9,802
     - false 12767 20,424 (2), k7 30,368 (2)
     - k8
     - data of a lost squitter with no slot on its grid, quiet-edges test passed
   * - 0
     - 12,911
     - 5,782
     - false 12767 20,424 (3), false 12870 9,800 (0), k7 30,368 (3)
     - k5
     - data of a lost squitter with no slot on its grid, quiet-edges test passed
   * - 0
     - 13,202
     - 9,825
     - false 12767 20,424 (4), false 12870 9,800 (1)
     - k12
     - data on the grid of a false slot
   * - 0
     - 13,289
     - 3,360
     - false 12870 9,800 (3), false 12767 20,424 (1), false 13202 9,824 (1)
     - k11
     - data of a lost squitter with no slot on its grid, quiet-edges test passed
   * - 1
     - 12,674
     - 15,861
     - k7 21,680 (4), k4 4,800 (3), k3 6,888 (1)
     - -
     - data of the lost k7 on the grid of k2, above its own-data band
   * - 1
     - 13,084
     - 14,099
     - k7 21,680 (4), k10 6,496 (0)
     - k12
     - data of the lost k7 on the grid of k2, above its own-data band
   * - 1
     - 13,319
     - 24,521
     - false 13084 14,096 (4), k10 6,496 (0)
     - k12
     - data on the grid of a false slot
   * - 1
     - 13,382
     - 14,005
     - k10 6,496 (3), false 13084 14,096 (2), false 13319 24,520 (2)
     - k13
     - data of a lost squitter with no slot on its grid, quiet-edges test passed
   * - 1
     - 13,780
     - 12,565
     - false 13319 24,520 (0), false 13382 14,000 (2)
     - k14
     - data of a lost squitter with no slot on its grid, quiet-edges test passed
   * - 2
     - 12,596
     - 20,633
     - k2 9,808 (4), k4 4,824 (3), k3 6,864 (1)
     - k7
     - data of the lost k7 on the grid of k2, above its own-data band
   * - 2
     - 12,681
     - 11,380
     - false 12596 20,632 (4), k4 4,824 (3), k3 6,864 (1)
     - k7
     - data on the grid of a false slot
   * - 2
     - 12,921
     - 6,157
     - false 12596 20,632 (4)
     - k7
     - data on the grid of a false slot
   * - 2
     - 13,115
     - 4,812
     - false 12921 6,152 (3), k12 14,664 (3), false 12596 20,632 (3)
     - k10
     - data of a lost squitter with no slot on its grid, quiet-edges test passed
   * - 2
     - 13,249
     - 16,807
     - false 13115 4,808 (3), false 12921 6,152 (2), k12 14,664 (2), false 12596 20,632 (2)
     - k8, k13
     - data of a lost squitter with no slot on its grid, quiet-edges test passed
   * - 2
     - 13,413
     - 3,362
     - false 13249 16,800 (3), false 12921 6,152 (1), k12 14,664 (1), false 13115 4,808 (2), false 12596 20,632 (1)
     - k11
     - data of a lost squitter with no slot on its grid, quiet-edges test passed
   * - 2
     - 13,847
     - 9,807
     - false 12921 6,152 (0), false 13413 3,360 (3), false 13249 16,800 (2)
     - k14
     - data of a lost squitter with no slot on its grid, quiet-edges test passed
   * - 3
     - 13,731
     - 11,380
     - k13 23,800 (4), k10 6,480 (3)
     - -
     - data of the lost k7 on the grid of k2, above its own-data band
   * - 3
     - 13,774
     - 12,563
     - k10 6,480 (1), k13 23,800 (2), false 13731 11,376 (2)
     - k14
     - data of a lost squitter with no slot on its grid, quiet-edges test passed

Of the six records that no case expects, the one at ts 7016 (sector 2) is a candidate on the grid of a clean message with five low-confidence bits, at about half its amplitude, and it comes out before the fix as well (the Limits entry on split bits). The other five come from the detections of no message at 13202, 13249, 13319, 13731 and 13774 in the table above. The record at ts 2104 (sector 1, busy phase) before the fix passed the edges test at ``T`` = 3,657; with attempt 1 the same candidate fails the edges and explained tests.

Proposal
--------

The remaining losses need a change to the correlator's architecture, which needs a design review first and was not made. The screening only knows each open slot's start and amplitude, so it must bound a slot's energy in a chip by the slot's whole amplitude whether or not the slot has a pulse there. Under six-deep overlap these bounds add up to more than a squitter's own pulse, and any loss is never explained again. The proposal is to score candidates on residual chip energies: the bit assigner, which already splits each chip among the slots, would return the energy it assigns to the open slots for every chip, and the correlator would subtract it before the energy, quiet, edges and explained tests. The own-data band and the masked-edge credit would then no longer be needed, and a detection's amplitude would no longer hold other slots' pulses. Because the assigner decides a chip only some hundreds of samples after it arrives, the correlator would have to run on delayed samples read from the ring buffer, which lengthens the detection latency and needs read bandwidth of the ring buffer. Both need to be budgeted in the review.

Not run
-------

Only seed 1 of the workload run was simulated, on Verilator with ``+define+FUNCTIONAL``, against one version of the testbench, the one with the floor checks of the six-deep traffic. Its register polls shift the traffic's timing, and an earlier version gave 47 granted and five unexpected records on the same RTL, so the counts depend on the exact traffic. The nine other bench cases were run once each with their own seeds, and the four-state simulation passed on the final RTL. Sign-off, mutants, coverage, gate-level simulation and synthesis in the flow were not run. A Yosys generic synthesis of the correlator alone gave 8,893 cells against 8,721 before, not mapped to the library.
