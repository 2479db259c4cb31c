Near-miss detections: peak selection over one bit
=================================================

In traffic two or three messages deep the correlator can grant a detection a few samples or one bit from a message, made of that message's preamble pulses and other energy, while the message's own start is dropped or decided too late. This trial widened the peak selection from four starts to one bit (ten starts) so that such a candidate would be replaced by the message's own start while still pending. It was judged in RTL simulation and not adopted.

Inputs
------

The inputs are those of the testbench's resolution run (``+test=resolution +seed=12``). Each is given by sector, register settings, and each message's start (the block's sample set), level of a pulse sample and bits, the first transmitted bit first. Pulses are rectangular and noise-free. A split bit puts the given share of its energy in the chip of its value and the rest in the other chip.

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - Input
     - Messages
     - Out on the present RTL
   * - one bit early
     - sector 2, CTRL 1, DUP_WINDOW 4: 8d73cf258f4d3edda1494ce98923 at 107 (1632), 8ddb5b5fc7fde8ec99108da332af at 234 (1088), 58da8a5b41c18a at 487 (320), lone five-sample pulses at 477 (288) and 512 (384)
     - a record at 477 of 2c6d452da0e0c5 (the message shifted by one bit) marked CRC correct, and none of 58da8a5b41c18a
   * - six samples early
     - sector 2, CTRL 3, FLAG_FRACTION 2: A 889f6623b4495361b2432e739a7f at 7917 (1920, bits 5, 46 and 53 split 0.55, bits 70 and 81 split 0.65), B 5eb360923996a8 at 8545 (672), C 2ec621ff5e3f54 at 8968 (2496)
     - DUP_WINDOW 4: C at 8962 (amplitude 420) and at 8968 (1728), both CRC correct; DUP_WINDOW 8: the detection at 8968 is dropped as a duplicate, C leaves as a failed record at 8962, a detection of no message at 9053 follows, and A and B fail too
   * - three samples early
     - sector 1, CTRL 1, FLAG_FRACTION 2, DUP_WINDOW 1: 5ebb1a009eadb8 at 8137 (1792), 8e260214089d12e24423d0bb5cf6 at 8636 (2944), 8e614c1e8ca10de9b50c3ee4a715 at 9686 (2528), 5c2e43b22098c7 at 10513 (1728), cf363b726b3a10b972612aa6bcb3 at 10775 (2976), 583393399bd05e at 11578 (1024, bits 0, 6, 17, 25, 33, 40 and 50 split 0.55), 5a435997319694 at 12113 (2784)
     - 5a435997319694 with timestamp 12110 (amplitude 811); 9686, 10513 and 11578 leave no record marked correct

Traces
------

The figures are those of the Preamble correlator document (Candidate figures, Slot figures, Detection rule), read in the decision cycle from a scratch copy of the testbench. Energies are in chip-energy units.

One bit early. The candidate at 477 holds the lone pulses in its chips 0 and 7 and the message's chips 0 and 7 in its chips 2 and 9, and the message's chip 2 lies in its quiet chip 4. Its weakest pulse chip is chip 2 (``Pmin`` 3,776, the message's chip 0 and the DF17s' energy). With ``S`` 13,600 it passes the quiet test (``Qmax`` 13,024 in chip 4), the edges test by the masked-edge credit of the DF17 at 107 on its grid (``W(2)`` -992, ``W(7)`` -864), and the quiet-edges test is not made because that slot is on its grid. Its slot decodes its bit 0 from the message's preamble chips 14 and 15 and then the message's bits. The candidate at 487 is screened against the 477 slot, on its grid, and fails the explained test (``H`` 3,776, ``S`` 17,376) and the edges test (crowded, so ``W(0)`` -992 gets no credit). Without the 477 slot it passes every test with the same ``Pmin``, 3,776, because its weakest chip is the same chip of the line.

Six samples early. The candidate at 8962 (``Pmin`` 3,360, B's pulses) passes the quiet test through ``S`` 12,960 (A on its grid, B off it), the edges test by the credit of A (``W(0)`` and ``W(9)`` -1,920) and is not tested for quiet edges because A is on its grid. It is taken in the step of 8962 + 54 and released four steps later, in the step that decides 8966. C's own start is decided two steps after that (``Pmin`` 13,824, every ``W(k)`` 4,992, no slot on its grid) and is released in turn. The two detections are six samples apart.

Three samples early. The candidate at 12113 (``Pmin`` 16,225, ``Qmax`` 5,120) passes every test but the explained test: ``H`` is 5,120 (the slot of 11578 on its grid) and ``S`` is 22,808, the slots of 11578 (5,120), 11585 (14,880) and 11688 (2,808), so ``Pmin`` is within ``S + floor(H / 4)``. The slots at 11585 and 11688 are detections of no message. 11585 is the data of 10775 on that slot's grid, below its own-data band because the slot's amplitude is 28,448 instead of about 14,880. 11688 lies on the grid of 11578 and takes its amplitude from half of 11578's split bit 6 in its chip 7, and it passes the quiet test with ``S`` at 48,448. The amplitude of 10775 holds energy of 9686 and 10513, which have no slot. 9686 starts on the grid of 8636 at 1.3 dB below it and is dropped by the own-data, edges and explained tests, as the correlator's Limits describe, and 10513 is lost after it (not traced). The candidate at 12110 (``Pmin`` 6,490) has no edges of its own (every ``W(k)`` 0) and passes the edges test by the masked-edge credit of the slot at 11585, the strongest relevant slot and on its grid (``G`` 14,880, not crowded at ``S - G`` 7,928). It was pending when 12113 was dropped and was released in the next step.

Rule tried
----------

A pending candidate is released at age 10 instead of 4, so a stronger candidate up to ten starts later replaces it, and a candidate decided in the step that releases the pending one takes its place. The start is ``n - 64`` for the releasing step of sample ``n``, and ``det_valid`` rises 15 samples and 12 cycles after the last sample of chip 9. In the RTL ``RELEASE_DELAY`` became 64 and the age four bits. A Yosys generic synthesis of the correlator alone (slang front end, six slots) gave 8,726 cells and 1,715 flops against 8,733 and 1,714. A detection is still granted about 136 samples before its first data window is eligible at the least lag.

A window of six starts (release at ``n - 60``) was also run.

Results
-------

.. list-table:: Inputs (RTL simulation, six slots a sector)
   :header-rows: 1
   :widths: 22 39 39

   * - Input
     - Present RTL
     - Ten starts
   * - one bit early
     - record at 477 of the shifted word, marked correct
     - the same; 487 now qualifies but ties with 477 at 3,776, is taken when 477 is released and its slot, which subtracts the 477 slot, fails the CRC
   * - six samples early, DUP_WINDOW 4
     - C at 8962 and at 8968
     - A, B and C once each, CRC correct
   * - six samples early, DUP_WINDOW 8
     - C lost, A and B failed, a detection of no message at 9053
     - A, B and C once each, CRC correct
   * - three samples early
     - 5a435997319694 at 12110
     - at 12113, because the slot of 11585 now replaces the detection of 11578 seven starts before it; 9686, 10513 and 11578 still leave no record marked correct

The resolution run failed 27 of 1,024 checks on the present RTL and 20 of 1,032 with ten starts. Besides the changes above, its lag-push case passed with ten starts: D's detection comes six samples later, so its push no longer falls in the S0 cycle of the visit to I, which hides that case rather than mending it. Six starts gave A, B and C once each at both settings, left the other two inputs as on the present RTL and also let the lag-push case pass (22 of 1,033 checks failed). The ten-slot build (a scratch build with ``SLOTS_PER_SECTOR`` 10) gave the same detections as the six-slot build for every input, with both rules.

Forty other pairs of DF17s drawn at random for the one-bit-early input gave 11 with the shifted record at 477 and 34 with 58da8a5b41c18a lost on the present RTL. Ten starts changed neither count, and a variant in which the later of two equal amplitudes is kept turned the record at 477 into 58da8a5b41c18a in two pairs but gave records of no message in five others.

.. list-table:: Two squitters a few samples apart in one sector: CRC-correct records of the first and of the second over 16 pairs (DF11s, the first at 2000 a sample, DUP_WINDOW 4)
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Second at, level
     - +7
     - +8
     - +9
     - +10
     - +11
     - +12
   * - 0.5 of the first, present RTL
     - 16, 16
     - 16, 16
     - 16, 16
     - 6, 6
     - 16, 16
     - 16, 16
   * - 0.5, ten starts
     - 15, 0
     - 16, 0
     - 16, 0
     - 7, 0
     - 16, 0
     - 16, 0
   * - 0.5, six starts
     - 16, 1
     - 16, 0
     - 16, 16
     - 6, 6
     - 16, 16
     - 16, 16
   * - 0.7 of the first, present RTL
     - 16, 16
     - 16, 16
     - 0, 0
     - 0, 0
     - 0, 0
     - 16, 16
   * - 0.7, ten starts
     - 13, 0
     - 13, 0
     - 0, 0
     - 0, 0
     - 0, 0
     - 16, 4

A weaker second squitter is detected today only when it is screened against the first one's slot, which lets its quiet chips hold the first one's pulses. A wider window discards it when it starts within the window and, just beyond it, screens it before the first one's slot is open, so it fails the quiet test. At five and six samples, and with the second 1.4 or 2 times the first, the present RTL loses one of the two already, and ten starts change those counts by at most two of 16.

.. list-table:: Bench (RTL simulation)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Present RTL
     - Ten starts
     - Six starts
   * - runs other than the workload run
     - pass
     - ``registers`` fails
     - ``registers`` passes, the others not run
   * - workload seed 1: granted, of them squitters of the traffic (probe), records that no case expects
     - 54, 29, 6
     - 51, 29, 5
     - not run
   * - workload seed 2
     - 34, 26, 4
     - 35, 26, 4
     - not run
   * - workload seed 3
     - 49, 24, 2
     - 50, 24, 2
     - not run

The ``registers`` run fails with ten starts on one check::

   check failed [registers]: DUPLICATES: expected 1 (0x1), seen 0 (0x0)

Its preamble echo ten samples after a DF11 of 3,000 a sample is now decided before the DF11's slot is open. It then fails the quiet test (``Qmax`` 15,023 against 2,640) and never reaches the allocator, where it was dropped as a duplicate.

Judgement
---------

Ten starts mend the six-samples-early input and give the three-samples-early message its own start only by losing another message's detection. They do not mend the one-bit-early input, whose false start takes its weakest pulse chip from the message's own chip 0 and so ties with it. They lose a weaker squitter 7 to 12 samples behind a stronger one, which the present RTL delivers, take no more squitters of the workload traffic, and make the ``registers`` run fail. Six starts mend the six-samples-early input alone and still lose the weaker squitter at 7 and 8 samples. Neither rule was adopted, and neither the RTL nor the Preamble correlator document changed.

The false starts of these inputs pass for the same reasons as the detections of no message in the workload run (Workload run: noise floor under deep overlap): ``S`` lets the quiet chips hold the slots' energy, the masked-edge credit stands in for edges, and a slot on the grid turns off the quiet-edges test. In the three-samples-early input the first loss is a squitter 1.3 dB below a slot on its grid, which the own-data test drops by design. The allocator was left as it is: with DUP_WINDOW 4 the two detections of the six-samples-early input do not match, so replacing a weaker slot within DUP_WINDOW would mend only DUP_WINDOW 8.

Not run
-------

All figures are RTL simulations on Verilator 5.046 (``--binary --timing``, ``+define+FUNCTIONAL``) from scratch copies of the RTL and the testbench, with ``$display`` probes that read the correlator's figures, handshakes and allocator outcomes; the probe copies gave the same workload counts as the bench's own runs. The bench ran through ``signoff run --only design,bench`` on the present RTL and with ten starts. The resolution run was built from the testbench of commit 558f6c1, which is not merged here, for the present RTL and both rules. The rule of six starts ran only the inputs, the resolution run, the pairs and the ``registers`` run. Workload seeds 2 and 3, the pairs and the ten-slot build ran on the scratch copies only. Sign-off, coverage, mutants, gate-level simulation, synthesis in the flow and timing were not run.
