Design Review
=============

The plan was reviewed before design work by reviewers who had no part in it and had only the requirements and the plan. A second reading of the plan and the requirements followed. Each finding below is a concrete case that the plan failed. The plan was changed for every serious finding, and each has a test or run that shows the fix. The Test column names the testbench run (``+test=NAME``) or the flow run that covers the case.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 7 38 9 28 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test
   * - DR-01
     - Two squitters in one sector, 8 dB apart, chips aligned but bits one chip apart: the weaker decides a bit before the stronger's overlapping pulse is in the pulse map, and about a quarter of its bits are wrong.
     - serious
     - A slot works a lag step behind every stronger slot of its sector, and lags only lengthen while a slot is open.
     - ``overlap``
   * - DR-02
     - A strong DF17's data holds preamble-like runs, so a threshold low enough for a weaker squitter inside it fires several times a message and opens false slots.
     - serious
     - Each correlator screens candidates against its sector's open slots by chip grid and amplitude, and tests quiet chips against the floor plus a stronger slot's amplitude. A weaker squitter on a slot's grid with two or more pulse chips within 25% of that slot's amplitude is still lost, which covers the plan's case of nearly the same amplitude and also a squitter 12 dB or more below with two pulses on the slot's pulses, as the Correlator section's Limits say.
     - ``overlap``
   * - DR-03
     - An aircraft seen in two adjacent sectors is tracked in one only, so its pulses corrupt a weaker squitter in the other; the survivor depends on the round-robin pointer.
     - serious
     - A match in an adjacent sector opens a shadow slot that decodes and posts its pulses but writes no record; the stronger copy carries the record; opposite sectors never match.
     - ``sectors``
   * - DR-04
     - Output FIFO framing breaks when one side is reset while the sink stalls mid-record: stale, repeated or shifted records.
     - serious
     - The write pointer is published in whole records; its write-side copy is cleared only by ``rst_sys_n``; a core reset abandons only the unpublished record.
     - ``stream_reset``
   * - DR-05
     - A flagged format bit decides the wrong length, so the corrector can never reach a zero syndrome.
     - serious
     - A slot with a flagged format bit runs to chip 239 without posting chips after 127, and the corrector tries both lengths in 2 x 15 trials.
     - ``length``
   * - DR-06
     - An untimed assertion of ``rst_ctl_n`` or ``rst_core_n`` reaches registers that feed the other domain over timed paths with no synchroniser.
     - serious
     - Both resets are sampled and assert and release on a clock edge; the control port accepts nothing while either is asserted.
     - ``resets``, also on both netlists without delays in sign-off's gate-level runs (run route-4bca67b). Sign-off's recovery and removal slack times the release at every corner (no miss in run route-2ab6585). The assertion is timed by the own check ``scripts/reset_arcs.tcl`` (``make signoff``), which turns on the registers' clear-to-output arcs that sign-off's static timing and OpenSTA leave out by default and times every path from one domain's reset synchronisers into the other domain's registers. On run route-7e7244e's routed layout it fails at the slow corner (runs/reset_assertion_7e7244e.rst): -2.510 ns from ``rst_ctl_n``'s synchroniser through the cleared control registers into the bit assigner's threshold register ``u_bit_assigner.s11_threshold[14]``, which has no reset and keeps running, and -0.763 ns from ``rst_core_n``'s synchroniser through a cleared correlator register into the read-data register ``u_regs.s_axil_rdata[14]``, whose load the blocked port should hold off, which a static check cannot see; both pass at the fast corner. The first is an open finding: a control reset alone can give the core one wrong threshold. On run route-1ca4545 the control-reset miss was -3.053 ns into ``g_sector[2].u_correlator.threshold[5]``, and it stays about 1 ns short even with a well-buffered reset tree (runs/reset_assertion_1ca4545.rst). The read-write registers and clear strobes therefore take the control reset synchronously (runs/rtl_changes_after_freeze.rst), which leaves no clear-to-output arc between the control reset and the core; that change has not yet been through the flow. The core reset's path into the read-data register is now timed over three ``clk_ctl`` periods: a SymbiYosys proof (``formal/read_block.sv``, ``make formal``, part of ``make ci``) shows that the register loads at neither of the first two ``clk_ctl`` edges after the ``clk_core`` reset synchroniser asserts, since that synchroniser samples the ``clk_ctl`` copy of ``rst_core_n`` that has already dropped the port's ready, and the proof fails on a design whose core samples ``rst_core_n`` itself. With that exception the check passes from the core reset into ``clk_ctl`` at the slow corner on route-cd0d1f3's database after its ECO (setup +2.091 ns, from the ``rst_sys_n`` synchroniser of ``clk_core``, which the port does not hold off), in a session of the check run outside ``make signoff``. On run route-003af38, with both changes through the flow, ``make signoff``'s check passes at the slow and fast corners (runs/route_003af38.rst). The timed gate-level run is ``make timed-resets`` (``scripts/timed_resets.sh``, outside ``make signoff``). OpenSTA writes the slow-corner SDF of the signed database with the hand-off SPEF and the clear-to-output arcs turned on, and Icarus Verilog runs ``tests/cases/timed_resets_tb.sv`` on that netlist with the delays annotated. The testbench asserts and releases ``rst_ctl_n`` and then ``rst_core_n`` alone, at their least lengths and at eight phases of ``clk_ctl``, while reads are in flight and the core counts samples. It checks the blocked port, the first access after each reset, the control registers and ``TIMESTAMP`` against the Interface document. On run route-29f1d45's database it passes (16 trials, 289 reads, 17 minutes), and it fails when the ``clk_ctl`` copy of ``rst_core_n`` is made 100 ns late (24 faults, the read port still ready up to 117 ns after the pin falls). The run shows timed behaviour but checks no timing window. Icarus ignores the SDF's SETUP, HOLD, RECOVERY and REMOVAL entries ("TIMINGCHECK not supported") and the cell models' timing checks ("Timing checks are not supported"), so a register that misses its window takes the old or the new value, never an unknown, and the first stage of a synchroniser never goes metastable. Each wire delay is also added to its driver as the largest over the net's loads (at most 0.26 ns apart), because Icarus cannot annotate a wire between two modules and searched the flat netlist's INTERCONNECT entries at about 60 a second, and conditional cell delays give way to the default arc, which is up to 0.09 ns faster. The setup and hold margins of the assertion therefore rest on ``scripts/reset_arcs.tcl``.
   * - DR-07
     - Counters in ``clk_ctl`` miss one-cycle ``clk_core`` events and count back-to-back events once; a clear is seen twice.
     - serious
     - Counters and sticky bits live in ``clk_core`` beside their events; a clear reaches the core as one pulse through an edge detector.
     - ``registers``
   * - DR-08
     - Ring-buffer channels of 70 um are 74 to 85% full, so capture flops are pulled away from ``DOUT``.
     - serious
     - Channels of 90 um; a 2 x 2 arrangement when the long leg is under 990 um tall.
     - floorplan check after global placement
   * - DR-09
     - A slot granted again within its eight store writes has its fields overwritten before they are copied.
     - minor
     - A slot is free only after its eighth store write.
     - ``release``
   * - DR-10
     - Choosing the chip by the lagged interval skips a chip when tracking moves a window across the tick phase.
     - minor
     - The chip is chosen by the slot's own chip counter, and the window moves at most one sample a chip.
     - ``overlap``
   * - DR-11
     - The slot count set from a synthesised count overshoots the placed target by about 4,650 cells.
     - minor
     - ``SLOTS_PER_SECTOR`` is set from the synthesised count plus the cells measured in the trial run.
     - run records
   * - DR-12
     - The divider's clock-to-output shifts ``clk_ctl`` against ``clk_core``, and a tree matched with delay cells drifts between corners.
     - minor
     - A source latency window on ``clk_ctl`` in the constraints; the tree is matched with buffers.
     - sign-off hold timing at both corners (run route-4bca67b: no path between the two clocks among the hold misses)
   * - DR-13
     - Capture on the falling edge of ``clk_adc`` depends on an unstated duty cycle.
     - minor
     - Capture on the next rising edge; the inputs are padded for hold against 0 ns.
     - sign-off timing of the sample inputs
   * - DR-14
     - A scheduled offset given for one corner falls outside its 150 ps window at the other.
     - minor
     - The skew schedule gives each group's offset per corner.
     - routed group-arrival report at both corners (run route-4bca67b: both groups inside their window at both corners)

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 7 38 9 28 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test
   * - DR-15
     - Shadow slots and messages dropped at a full store never make an eighth store write, so their slots stay taken and the sector stops receiving.
     - serious
     - A slot is freed at release when it is a shadow or its message is dropped, and otherwise after its eighth store write.
     - ``backpressure``
   * - DR-16
     - With a lag step of 10 samples a weaker slot can decide a bit in the same round as the stronger slot whose pulse overlaps it.
     - serious
     - A lag step of 15 samples, so the stronger decision always falls in an earlier round.
     - ``overlap``
   * - DR-17
     - A slot that keeps its old lag after stronger slots close can be overtaken by a newer, weaker slot given a rank-based lag.
     - serious
     - A new slot's lag is one step beyond the largest lag of any stronger open slot; weaker slots are pushed back to keep the order; a detection that would push a lag past 255 samples is dropped and counted.
     - ``release``
   * - DR-18
     - ``rst_sys_n`` and ``rst_adc_n`` copies that assert asynchronously in ``clk_core`` can leave the running corrector's state inconsistent.
     - serious
     - Every reset copy used in ``clk_core`` or ``clk_ctl`` is sampled.
     - ``stream_reset``, ``resets``
   * - DR-19
     - A 56-bit message with a flagged format bit keeps only its five least confident positions, and noise bits after bit 55 push out a real flagged bit.
     - serious
     - The flagged positions within bits 0 to 55 are frozen at chip 127 and stored with the message for the short-length search.
     - ``length``
   * - DR-20
     - The control port still accepts a transfer after the core behind it has entered reset, because the ``clk_ctl`` copy of ``rst_core_n`` lags the core's.
     - serious
     - The core reset is taken from the ``clk_ctl`` copy, so the port is blocked first; on release the port waits a ``clk_ctl`` cycle after the core.
     - ``resets``

Later changes
-------------

Changes to the architecture made after the plan was fixed were reviewed in the same way, with the cases below.

.. list-table::
   :header-rows: 1
   :widths: 7 38 9 28 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test
   * - DR-21
     - Two different squitters in adjacent sectors that start two samples apart fall inside the four-sample duplicate window, so one becomes a shadow and its record is lost.
     - serious
     - A detection is a copy of an adjacent-sector slot only when the two starts are within one sample, since every sector is sampled on the same edge. Different squitters within one sample of each other in adjacent sectors remain one message, as the Interface document says.
     - ``overlap``
   * - DR-22
     - A slot released at its last chip takes its pulses out of the sector's pulse map while weaker slots that trail it by their lag still need them.
     - serious
     - After its last chip a slot drains: it stays in the pulse map until its window is ``BASE_LAG + 255 + 8`` samples behind the newest sample, and is released then.
     - ``overlap``, ``release``
   * - DR-23
     - A first version of the allocator took one detection every five cycles through a pipeline. Four sectors detecting together wait up to 15 cycles, and a correlator whose next detection is due meanwhile keeps only the stronger of the two.
     - serious
     - Grant-and-mark closes in one cycle, as the plan fixes it; the lag rule, swap and rejection follow in later stages, which a grant of the same sector cannot overtake because a correlator gives at most one detection a sample.
     - ``sectors``; placement loop slack

Screening under deep overlap
----------------------------

With the noise floor held while slots are open, the workload run's six-deep traffic still loses squitters at the correlator's screening tests (runs/workload_floor.rst). Two changes beyond the floor were reviewed with only the requirements and the specification before any design work: (A) scoring candidates on residual chip energies, from which the bit assigner's share of each open slot is removed, and (B) narrower rules in the present screening, (B1) an explained test that counts only the slots on and beside the candidate's grid, and (B2) a masked-edge credit for every slot on the grid. Neither was adopted, so no fix was made. The Test column names what a later change of this kind must show.

.. list-table::
   :header-rows: 1
   :widths: 7 38 9 28 18

   * - ID
     - Failing case
     - Severity
     - Resolution
     - Test
   * - DR-24
     - (A) The residual for a candidate is complete only once every relevant slot has decided chip 10, 117 to 372 samples after today's detection, while a slot of lag 0 decides the chip that covers the candidate's start about 116 samples after it. A stronger squitter is then detected after weaker slots have decided chips that it overlaps, which reopens DR-01, DR-16 and DR-17, and no base lag closes the gap.
     - serious
     - Not adopted. A residual path is feasible only for a candidate that would be the weakest slot of its sector.
     - ``overlap`` with the weaker squitter first and no bit errors in it; the workload run with no bit errors in the squitters that a stronger one overlaps
   * - DR-25
     - (A) Without the amplitude allowances the residual keeps model errors of 5 to 50 times ``det_min``: amplitude errors of 10%, half-sample starts, split and wrong bits, start drift, and negative residuals in unsigned chip energies.
     - serious
     - Not adopted. A change must bound each slot's residual error, keep an allowance in proportion to the relevant slots' amplitudes and define signed residuals.
     - ``overlap`` with two DF17s on and off the grid, half-sample starts and flagged bits; the workload run with no detection of no message
   * - DR-26
     - (A) A slot leaves the pulse map at release while the correlator still needs its chips, a reused slot index would apply its new grid to the old occupant's samples, and an uncertain slot's second half would no longer be screened.
     - serious
     - Not adopted. A change must hold each slot until the correlator has passed its end and re-derive the release lag.
     - ``release`` with an index reused within the correlator's delay; ``length`` with a weak squitter in an uncertain message's second half
   * - DR-27
     - (A) One more ring read pair per sector and round takes the ring port to 18 reads at 8 slots a sector and 22 at 10, against 16 in the port budget, and records reach the host 12 to 37 us later.
     - minor
     - Not adopted. The port budget, the round schedule and the Interface document's latency would be restated.
     - ``round_cycles`` at 10 slots a sector with an 11-cycle sample step
   * - DR-28
     - (A) A per-sample share model costs about 25,000 flops or a seventh SRAM macro, and the correlators would read the ring and the slot table from the far end of the L.
     - minor
     - Not adopted. Shares would be recomputed in the correlator and its place in the floorplan revised.
     - trial synthesis; floorplan check after global placement
   * - DR-29
     - (B1) An off-grid slot puts its whole amplitude into a candidate chip where its bits put pulses on both sides of a bit boundary, so an explained test without the off-grid slots passes ghost preambles in the data of an on-grid slot (squitter 1's data with slots 0, 2, 3 and 4 open needs 29,160 instead of about 59,000).
     - serious
     - Not adopted. The explained test keeps every relevant slot in ``S``.
     - a DF17 on the grid, a DF17 off it and a DF11 beside it at the workload's amplitudes, with no detection in the on-grid slot's data
   * - DR-30
     - (B1) ``S`` serves the quiet test, the refusal of the masked-edge credit and the explained test, so narrowing it everywhere would remove the quiet test's off-grid allowance (DR-02).
     - minor
     - Not adopted. A narrower figure would be a separate one, used by the explained test alone.
     - ``overlap``
   * - DR-31
     - (B2) At a spacing of 107 samples only squitter k - 5 shares squitter k's grid, and for squitter 5 the credit is refused because the other slots sum to 35,460 against ``L_G`` of 15,000, so the change alters no decision of the workload run.
     - serious
     - Not adopted.
     - the workload run with squitter 5 detected in every sector
   * - DR-32
     - (B2) A credit for each on-grid slot with a relaxed refusal lets a strong slot's half-sample spills, flanked by its pulses, pass as a preamble on a weak slot's grid.
     - serious
     - Not adopted. A credit for a weaker slot would be bounded by the strongest relevant slot's spill.
     - a strong slot with half-sample starts and a weak slot on its grid, with no detection from the spill
   * - DR-33
     - (B1) and (B2) aim at the first two losses of one spacing and leave the cascade after any other first loss.
     - minor
     - Not adopted. Later changes are judged over spacings of 105 to 108 samples and several seeds, with the first loss of each diagnosed.
     - workload variants with counts of lost squitters and detections of no message

Late detection on residual chips
--------------------------------

The path that DR-24's resolution left open, a residual path for a candidate that would be the weakest slot of its sector, was written into a copy of the Preamble correlator document and reviewed with only the requirements and that copy, before any RTL (runs/workload_attempt4.rst). The serious findings were answered in the copy, the change was then judged in RTL simulation, and it was not adopted: it granted fewer squitters of the workload's traffic than the present screening and made the ``registers`` case fail. No fix was made in the design. The Test column names what covered the case in that judgement, or what a later change of this kind must show.

.. list-table::
   :header-rows: 1
   :widths: 7 38 9 28 18

   * - ID
     - Failing case
     - Severity
     - Resolution
     - Test
   * - DR-34
     - A detection granted after the late step's pass over the slots is missed by the weakest test, so the allocator pushes that slot, at lag 17 to lag 18.
     - serious
     - Answered in the copy: the late candidate loads only in cycle 12 into a free output register and is dropped after any handshake of its sector from 15 cycles before its probe chip. Not adopted.
     - allocator probe over the workload seeds 1 to 3 and the scratch cases: none of 75 late grants pushed a slot; no directed case was written
   * - DR-35
     - A fall of the sector's largest lag before the grant leaves the late slot behind its lag for its whole life, so weaker slots read chips it has not decided.
     - serious
     - Answered in the copy: the same drop when a bit of ``slot_open | slot_drain`` falls in that window. Not adopted.
     - allocator probe: the 42 late grants with a printed probe chip all took the expected lag; the rule never acted, and no directed case was written
   * - DR-36
     - The screening takes the weak squitter's own data as a preamble on its grid before the late slot opens.
     - serious
     - Seen in simulation at spacings 107 and 108 (185 samples after squitter 5's start). Answered in the copy by a test that refuses a late candidate with a slot starting 35 to 511 samples after it on its grid. Not adopted.
     - spacing study at 105 to 108 samples, seeds 1 to 3
   * - DR-37
     - A squitter 15 dB below a strong slot is taken only for part of the strong slot's sample phases, and the copy stated no range.
     - serious
     - The copy's limits state whole-sample starts and slot amplitudes within about 4%. Not adopted.
     - DF17 of 4000 off the sample grid by 0, 0.25 and 0.5 with a DF11 of 711 on its grid: 94, 88 and 58 of 96 taken, against 62, 66 and 59
   * - DR-38
     - The probe's two ring reads a round exceed the read budget above seven slots a sector.
     - serious
     - The copy limits the late path to seven slots a sector; the design has six (14 reads). The RTL of the trial does not check the parameter. Not adopted.
     - none run; an assertion at each ring wrapper that a read and the ingress write never meet
   * - DR-39
     - At ten slots a sector the round would take 56 cycles against a least tick spacing of 55.
     - minor
     - Covered by DR-38's limit. Not adopted.
     - none run
   * - DR-40
     - Symbols of the copy had two meanings (slot counts, energy, threshold, sample, lag).
     - minor
     - Renamed in the copy. Not adopted.
     - review of the copy
   * - DR-41
     - The signedness of the late comparisons was not stated, so a negative residual could pass the energy test.
     - minor
     - The copy states signed comparisons at 27 and 22 bits. Not adopted.
     - none run; directed residuals below zero
   * - DR-42
     - The probe's behaviour when the largest lag rises, or when it stops at lag 17, was not given.
     - minor
     - Not answered. Not adopted.
     - none run
   * - DR-43
     - The false late detections that the copy admits have no bound and no directed case, and a false late slot blocks every later late detection of its sector.
     - minor
     - Not answered. Late detections of no message were seen in the DR-29, DR-32 and DR-37 cases and once in the spacing study. Not adopted.
     - DR-29 and DR-32 cases, seeds 11 and 12
   * - DR-44
     - The copy did not state that the probe gives no chip when no slot overlaps its window, nor a false-detection figure for noise alone.
     - note
     - Not answered. Not adopted.
     - ``full_reset`` at noise 8, 24 and 64: no late detection
   * - DR-45
     - A late detection's start can be about 430 samples old, and the ring index was assumed to equal the sample index's low bits.
     - minor
     - Not answered. Not adopted.
     - none run
   * - DR-46
     - The reset values of the late path's registers were not listed.
     - minor
     - Answered in the copy: no candidate waits. Not adopted.
     - four-state simulation of the trial's RTL
   * - DR-47
     - The output register's tie rule against a held late detection was missing.
     - note
     - Answered in the copy: a late detection never waits in the register. Not adopted.
     - review of the copy
   * - DR-48
     - The review table's tests do not reach the rules' boundaries.
     - note
     - Not answered. Not adopted.
     - none run

Copy roles, lag read and empty bits
-----------------------------------

Three changes to the decoder's rules were reviewed with only the requirements and the changed plan (the specification, the Interface and the Decoder document), after their RTL had been written against failing testbench cases: every group of copies in adjacent sectors keeps one carrier, its strongest detection (Slot allocator, outcome 4); every lag that a visit uses is read in S1 (Rounds, Chip energy); and a slot with half of bits 0 to 55 empty holds no message (Empty bits). The lag read had no finding. The serious findings were answered in the plan and the RTL, in part for DR-49 and DR-50 as their rows say, and the Test column names the cases of the resolution run (``+test=resolution``) that cover each.

.. list-table::
   :header-rows: 1
   :widths: 7 38 9 28 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test
   * - DR-49
     - A 56-bit squitter W under a 112-bit squitter Y nine times stronger, two chips later on the same sample phase, whose tracked amplitude is 10% high: where W's bit equals Y's, both of W's chips hold about a tenth of a pulse, so the bit is empty, and about half of W's bits are. W decodes exactly, but its count reaches the limit of 28 with a probability of one half and its record is dropped.
     - serious
     - A bit is empty only when the raw energy of both chips lies within an eighth of a pulse of zero, and the limit is 36 of bits 0 to 55 (Decoder, Empty bits). The raw test counts no bit of a message, because its pulse chip holds its own pulse, so W counts none whatever the stronger slot's error. A residual test, first kept beside it, counted every bit of a weak message whose pulses all share the stronger one's chips, and was removed.
     - 3f, 3h, 3c, 3e
   * - DR-50
     - A weaker slot of no message under another slot of no message that decided silence as all zeros: the stronger slot's pulses are subtracted from every chip of the weaker, whose residuals fall below zero, so none of its bits is empty and its all-zero word leaves as a correct record.
     - serious
     - The raw-energy test counts the weaker slot's chips, which hold only silence, so it reaches the limit and its record is dropped: 0 of 50 offsets pass, against 25. Where a message lies under both slots the raw test cannot see it; the corrector takes the all-zero word for no message, so such a slot's all-zero word is dropped too (Store, Corrector and Output FIFO, Result).
     - 3g, 3i
   * - DR-51
     - Ties of amplitude within a group were decided by the grant order, which the round-robin pointer sets and the ports do not show: three equal copies in sectors 0, 1 and 2 gave sector 0's record in one grant order and sector 2's in another, although the Interface said "whatever the order".
     - minor
     - Every role comparison ranks slots by amplitude and then by the lower slot number, so the carrier is the group's greatest under that order whatever the grants (Interface, Records).
     - 1g, 1d
   * - DR-52
     - The statistics unit's counter rule read as adding 1 and then the shadow count for ``SHADOWS``, which would break the counter identity.
     - minor
     - The Control document names the count of a cycle once: 1, or the shadow count for ``SHADOWS``.
     - 1c, 1f (counters after each case)
   * - DR-53
     - Two groups that the previous cycle's P2 joined are still two in what the next grant's P1 reads, so counting shadows on those carriers counts one too many: four detections, three shadows, ``SHADOWS`` read 4.
     - minor
     - The RTL counts the distinct carriers after the previous cycle's substitution, which the Decoder document now states.
     - 1f
   * - DR-54
     - The bypasses were named by grant ("the grant before", "the grant two before"), which is wrong for grants that are not in consecutive cycles.
     - minor
     - The bypasses are named by cycle: a carrier named by ``alloc_slot`` in the P1 cycle takes ``alloc_amplitude``, and the registered result of the P2 of the previous cycle replaces what P1 read.
     - 1h
