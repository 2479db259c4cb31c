RTL changes after the freeze
============================

The RTL was frozen at the ``rtl/`` content of commit 4bca67b. Each change since has its reason below.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Unit
     - Reason
     - Change
   * - ``sqr_slot_allocator``
     - Failing test. Synthesis reads ``pointer[2'(s - k)]`` by the language's rule: the size cast of a signed ``int`` stays signed, so a negative difference indexes outside ``[3:0]``, while the simulator wraps it. In the synthesised reading a pointer of ``0100`` with entries ``0010`` grants ``0000`` instead of ``0010``, and a pointer of ``0010`` with entries ``1001`` grants both; the pointer then clears and nothing is granted again. The sectors, overlap and length runs fail on that reading, which the mutant and gate-level checks use.
     - The index is cast from an unsigned value, ``2'(unsigned'(s - k))``, which reads the same in both tools.
   * - ``sqr_bit_assigner``
     - Failing test, of the same kind: ``PREAMBLE_PULSES[4'(under + 11'(h))]`` is a signed 4-bit index, so indices 8 to 15 read as unknown in synthesis and preamble chip 9's pulse is lost from the interference sum.
     - ``4'(unsigned'(under + 11'(h)))``.
   * - ``sqr_stats``
     - Report. After global route of the frozen netlist (runs ``route-4bca67b`` and ``cts2-4bca67b``) the worst setup path, -0.90 ns at the slow corner, is the 32-bit increment of one event counter, which synthesis maps as a 32-stage carry chain that repair cannot shorten.
     - The low half's carry into the high half comes from a registered flag that the low half is all ones, so the longest carry chain is 16 bits. The count is unchanged in every cycle (a counter simulation past two wraps of the low half, and the registers run).
   * - ``sqr_correlator``
     - Failing test. In the workload run's six-deep traffic the noise floor, the least chip energy of a block, rose from about 10 to 10,531 because overlapping messages fill each other's empty chips, and each sector was deaf to all but its strongest squitters (22 of 64 granted).
     - The floor update is skipped while a slot of the sector is open and the block's minimum exceeds the floor, so the floor can fall but not rise under traffic (one register and a 19-bit comparison in each correlator). The workload run still fails, at its screening tests (runs/workload_floor.rst).
   * - ``sqr_slot_table``, ``sqr_store``
     - Report. Sign-off timing on the routed layout of run route-2ab6585 misses setup at the slow corner by 0.173 ns from ``u_slot_table.copy_select[19]`` to ``u_store.write_data[31]``, and by 0.025 ns into ``write_data[16]``. The path is single-cycle and 37 cells long: the slot table's 24-way copy select and its OR, a 12-bit compare, the timestamp select and the word multiplexer, over 2.15 mm of the long leg, with about 1.5 ns of wire. The store SRAM's write inputs behind the write register have more than 6 ns of setup slack. The flow of run route-7e7244e read a path into ``write_data[17]`` at -0.867 ns after global routing, the worst of 438 endpoints, and its first repair pass could not close it. Moving the write registers beside their drivers after global placement made it worse (-1.243 to -1.330 ns at placement).
     - The selected slot's fields, the OR of the copy views (213 bits), are registered in the slot table in the cycle after ``copy_start``, behind one clock gate, and the word multiplexer reads that register, so the slot select and the word select have a cycle each. The store counts the words one cycle ahead of ``copy_word_index`` and takes the word address from a copy of the write pointer one cycle behind it, which also loads the filled pointer. Every word, address and write enable reaches the SRAM one ``clk_core`` cycle later, and a buffer is counted in ``store_used`` one cycle later. ``copy_start``, ``copy_done``, the slot's freeing and the ten cycles a message are unchanged. Generic synthesis counts 225 more flops and one more clock gate (slot table 7,128 to 7,342 flops, store 262 to 273).
   * - ``sqr_regs``
     - Report. The own check of reset assertion (``scripts/reset_arcs.tcl``) on run route-1ca4545's routed layout misses setup at the slow corner by 3.053 ns from the control reset's synchroniser through a cleared control register into ``g_sector[2].u_correlator.threshold[5]``, which the control reset does not clear. The clear pins are reached through a reset tree of 3.0 ns, and the path fails by about 1 ns even with a well-buffered tree, because its functional twin from the same register's clock pin has only about 0.4 ns of slack (an estimate) (runs/reset_assertion_1ca4545.rst).
     - The read-write registers and the clear strobes, whose outputs reach ``clk_core`` logic that keeps running through a control reset, take that reset synchronously, so they return to their reset values on the ``clk_ctl`` edge after the synchroniser's output falls, as a write would change them. The handshake and response registers keep their clear pins.
   * - ``sqr_bit_assigner``
     - Failing test, case 2 of the resolution run. A visit registered its own slot's lag in S0 and read the other slots' lags in S1, so a push written at the end of its S0 cycle reached only the other slots' side of the strength order, and the limit kept the old lag. In sector 3 with ``CTRL`` 3, a 56-bit squitter at set 1566 (1664 a sample), the only grant of the step released on the tick of cycle T, pushed J (set 464, 1376, lag 0) and I (set 877, 480, lag 1) by one step at the end of T + 16, the S0 cycle of visit 15, which is I's. The visit compared J's new lag 1 with its own old lag 1 and left J's pulses in I's window. Bit 53 of I was decided 1 without a flag, and its record left failed (8fb9efa45cd24fc5..., syndrome 0x0C2B38) because ``DELIVER_FAILED`` was set.
     - The visited slot's lag is selected in S1 from the lags of its sector that S1 reads for the strength order, and its S0 register is removed, so the limit and the strength order take every lag from one cycle. Generic synthesis of the module alone (Yosys, ``read_slang``) gives 11,256 cells before and 11,158 after at six slots a sector, and 16,551 and 16,281 at ten, five flops fewer in each. A placement estimate of the module alone at the slow corner (global placement, ``repair_design`` and ``repair_timing`` on placement parasitics, ports at the die edge) puts the limit path at 0.30 ns of slack, where it had 4.37 ns, while the worst path of S1, the chip under the window, has 0.10 ns before and 0.16 ns after.
   * - ``sqr_slot_allocator``, ``sqr_stats``
     - Failing test. A new detection took its role against the matching slot of lowest index that was not a shadow, and only that slot could swap, so a group of copies could keep two carriers or a carrier that was not its strongest detection. One 112-bit squitter in sectors 0, 1 and 3, granted in the order 1, 3, 0, left twice, from sectors 0 and 3, because sectors 1 and 3 are opposite and both opened as carriers. A squitter in sectors 0 and 3 was lost when another squitter in sector 2, one sample earlier, was granted first: its weak copy in sector 3 became that squitter's shadow, and sector 0's detection met only the shadow. The testbench's resolution run fails 10 checks in these cases (1a with the three copies around every sector, and 1b) before the change and none after. Both cases were also run, in every sector, at eight and ten slots a sector in builds outside the bench, with the same outcome.
     - Every slot keeps the index of its group's carrier (``carrier``). P1 finds the matching slot of each adjacent sector with the same offset test as before, on the used bits of that cycle, and reads its carrier and that carrier's amplitude, the grant before naming its own slot and the grant two before having its amplitude bypassed. P2 weighs the detection against those carriers, keeps the strongest, makes every other slot of the joined groups a shadow and writes the new carrier into all of them. The grant before registers the carriers that it joined and their new carrier with its amplitude, and P2 selects those in place of what P1 read, so every comparison in P2 starts from registers. ``ev_shadow`` counts the new shadows (0 to 2), which ``sqr_stats`` adds to ``SHADOWS``, predicting the carry into the high half from bits 15 to 2. Yosys with the slow-corner library at six slots a sector, not placed: the allocator from 7,468 to 10,575 cells (854 to 1,018 flops, 117,103 to 152,903 um2), the statistics from 1,746 to 1,783 cells. An OpenROAD repair of the allocator alone, without placement and with a setup margin of 2.0 ns, reads the role registers at +2.13 ns before and +2.51 ns after (+1.21 and +2.02 ns at ten slots), the new P1 read at +1.98 ns (+2.01), the grant-and-mark paths into ``used`` and ``start`` at +2.66 and +2.69 ns before and +2.44 and +2.68 ns after (+2.10 and +2.38, +2.01 and +2.36 at ten), and the allocator's worst path in both, the P1 strength compare, which did not change, at +1.74 and +1.64 ns (+0.98 and +1.16).
   * - ``sqr_bit_assigner``, ``sqr_slot_table``, ``sqr_corrector``
     - Failing test, and two cases of the same rule in scratch benches. In sector 2 (CTRL 1, FLAG_FRACTION 7, DUP_WINDOW 1), after thirteen squitters from set 20928 two messages deep, a detection of no message at set 27164 (amplitude 232) opens a slot that decodes the silence left by a fully subtracted stronger slot as the all-zero word. Its syndrome is zero, so the record leaves marked CRC correct. A count of small residuals alone, with a limit of half the bits, then failed in two ways. A 56-bit message of 1,600 a sample lost its record when a 112-bit message of 14,400 started 60 samples after it on its chip grid with a preamble about 20% high, which leaves the stronger slot's tracked amplitude about 10% high. The over-subtraction cancels the weak message's own pulse wherever both pulses fall in one chip, so that message decodes correctly but counts about half of the 50 bits under the stronger one (17 to 32). A detection of no message 5q + r samples behind another on silence (q odd and r from 0 to 2, or q even and r 3 or 4) has that slot's pulses, decided on silence, subtracted from nothing. Its residuals fall below zero, it counts no bit, and its all-zero word leaves CRC correct.
     - The bit assigner counts the bits among 0 to 55 whose two chips both lie within an eighth of a pulse of zero, either both in raw energy (``E < tracked``, which the first chip keeps in a 1-bit tracker field, ``quiet``) or both in residual (``32 |R| < 5 x tracked``). The count is a 6-bit tracker field that stops at 36 (``EMPTY_LIMIT``). A slot at that count sets bit 0 of buffer word 6, and the corrector takes that buffer as failed and drops its record whatever ``DELIVER_FAILED`` says. The slot is still counted in ``RELEASED`` and its record in ``RECORDS_FAILED``. The raw compare is registered in S9 beside ``tracked``, the OR joins the residual compares in S10, and neither one-cycle loop changes. Generic synthesis (Yosys, ``read_slang``, one module alone) against the count of residuals at 28: bit assigner 11,521 to 11,578 cells (1,458 to 1,465 flops) and slot table 24,342 to 24,429 (7,463 to 7,511 flops) at six slots a sector, 16,709 to 16,613 and 42,824 to 42,711 at ten.
   * - ``sqr_slot_allocator``
     - Design review of the group roles. A new detection as strong as a carrier that it met lost to it, while of two carriers the one in the lower slot kept the record, so on equal amplitudes the carrier was the first of the group to be granted, which the round-robin pointer decides and the ports cannot show. One squitter at 19,200 a sample in sectors 0, 1 and 2 left from sector 1 when a squitter in sector 0 had moved the pointer to sector 1 just before it, and from sector 0 without that squitter.
     - Every role comparison ranks slots by amplitude and then by the lower slot index, so a new detection also carries when it is as strong as every carrier that it meets and in a lower slot, and the carrier is the group's highest-ranked slot whatever the grant order. Yosys with the slow-corner library at six slots a sector, not placed: 10,575 cells before and 10,193 after (15,853 and 14,967 at ten), since ABC maps the changed netlist differently by more than the two 21-bit comparisons add. An OpenROAD repair of the allocator alone, without placement and with a setup margin of 2.0 ns, reads the role registers (``shadow``, ``carrier``) at +2.59 and +2.51 ns before and +2.12 and +2.07 ns after (+2.04 and +2.02 before, +2.12 and +2.11 after at ten), so P2 stays within its cycle. The allocator's worst path is still the P1 strength compare into P2, at +1.64 ns before and +1.93 ns after (+1.16 and +1.26 at ten).
   * - ``sqr_slot_allocator``
     - Report. Sign-off timing on the layout of run route-76ab31d misses setup at the slow corner by 0.434 ns on 32 endpoints, from ``p1_start`` to ``p2_lane_amplitude``: P1 made the 12-bit start compares of the 24 slots against the granted detection, then the OR of the matching slot's ``carrier``, its decode and the AND-OR of 24 amplitudes, all in one cycle.
     - The start compares of the adjacent sectors are made in the grant cycle, every slot against the offered start of each sector beside it, and the grant selects one of them into a register, so P1 begins its carrier lookup at a flop. P1 ANDs that register with the used bits of its own cycle. A grant reserves a slot only in its own sector, so the start of every slot that it compares is the same in P1, and the window rule is read from the same ``dup_window`` register one cycle earlier, where it was registered before.
   * - ``sqr_bit_assigner``
     - Failing test, resolution run case 3h. A bit counted as empty when both chips lay within an eighth of a pulse of zero in residual, and a stronger slot's subtraction error can cancel a weaker message's pulse that shares its chip. W (56 bits, 1,600 a sample) under S (112 bits, data pulses 14,395 a sample, preamble 1.7 dB above, so its tracked amplitude is about 10% high), 60 samples later on W's chip grid, with W's bits 6 to 55 equal to S's bits 0 to 49: every bit of W under S counted, the count reached ``EMPTY_LIMIT`` and W's record was dropped though it decoded with its CRC correct.
     - A bit is empty only when the raw energy of both chips is under an eighth of a pulse (``E < tracked``). The residual test is removed.
   * - ``sqr_corrector``
     - Failing test, resolution run case 3i. Two detections of no message in sector 0 (sets 10270 and 10194) open slots under the energy of messages, and the slot at 10194 lies under the pulses that the slot at 10270 decided. Its residuals are below zero where those pulses were subtracted from nothing and its raw energy holds the messages' pulses, so it counted 17 empty bits. Its bits, decided on near-equal residuals, were nearly all flagged, and the 56-bit search with the format bit flipped found the all-zero word, which left marked CRC correct.
     - After a zero syndrome the corrector reads the corrected message, a word a cycle (two words for 56 bits, four for 112), and takes a message that is all zero for no message: the record is counted as failed and dropped even with ``DELIVER_FAILED`` set. A record that passes takes two or four cycles more, at most 62 a message against the limit of 64.
   * - ``sqr_slot_allocator``
     - Report. The grant-and-mark loop check (``scripts/check_loops.tcl``, placement estimates at the slow corner) read -0.805 ns from ``pointer`` to the start registers of commit 7aee787 against its floor of 1.0 ns, where it read 1.218 ns before the adjacent-sector compares moved into the grant cycle: the compares ANDed ``grant_onehot`` into 48 terms, so the one-hot grant, which selects the start that the loop writes, took their load.
     - The adjacent-sector compares are registered without the grant, and P1 selects the granted sector's with its registered ``p1_grant``, indexed through an unsigned cast (``2'(unsigned'(x / SPS - 1))``), because Yosys reads the size cast of a negative ``int`` as an index outside the vector, as for the grant pointer above; the first version without that cast failed the sectors run as Yosys reads the RTL (the mutant check's run with no mutant), while Verilator wrapped the index. The loop check reads 1.933 ns (``make ci-place``, three threads), and the twelve bench runs write the same logs as at 7aee787.
   * - ``sqr_slot_allocator``
     - Report. Sign-off's rtl check on the layout of run route-8faa5d0 found 1,519 registers whose next states differ from the RTL, starting at ``carrier[1]`` and ``carrier[2]``. It pairs registers by name, and Yosys, which reads the RTL for the check as for synthesis, inferred a memory from each unpacked register array and mapped it to flops named by word: ``carrier`` became three 40-bit words in both readings but with different slots in each word, so one name stood for different bits on the two sides. With ``carrier`` packed, a scratch synthesis failed the same check on ``p1_beside`` (one 48-bit word in synthesis, two of 24 in the check); with the allocator's four register arrays packed, on ``lower_mask``, whose bits synthesis had merged with the equal bits of ``upper_mask`` under the other name. Gate-level simulation of the netlists gives the RTL's logs in every run.
     - ``carrier``, ``p1_beside``, ``p2_lane_carrier`` and ``p2_lane_amplitude`` are packed arrays, indexed as before, and ``upper_mask`` is the lower mask read backwards (bit v is bit 16 - v, bit 0 is zero) instead of a second register of the same values, 15 flops fewer before synthesis merged them. The twelve bench runs write the same checks, counters and figures as the RTL of 8faa5d0. On a scratch synthesis of this text the check pairs every allocator register and still fails: 1,068 of 19,825 registers, from the bit assigner's ``s2_other`` (present by that name on both sides) through the slot table and the correlators, while on the synthesised netlist of commit a23cf6b it proved all 20,117 registers equal. The registers left unpaired are those that synthesis merged, kept constant or re-encoded; listed under ``[[retimed]]`` in the sign-off configuration, the check passes on that netlist (runs/route_8faa5d0.rst).
   * - ``sqr_slot_allocator``
     - Failing test, resolution run case 3b. In sector 2 a candidate at set 8962, made of B's data pulses and C's preamble (amplitude 420), was released before C's own start at 8968 (amplitude 1,728). At ``DUP_WINDOW`` 4 both opened slots and C left twice, the weaker slot decoding C's bits from what the stronger left of them. At ``DUP_WINDOW`` 8 C's detection was dropped as a duplicate of the weaker slot, whose record failed, and A and B failed with it. The allocator kept the first of two detections however much stronger the second was.
     - A detection takes over a used carrier slot of its own sector that starts 0 to 10 samples (``TAKEOVER_WINDOW``) before it, is in ``decode`` and has less than half its amplitude. The slot opens again as at an allocation, with the new start, amplitude, chip grid, lag and role, and the lag rule leaves it out of S and W. The slot has decided no chip yet, because its first data chip is eligible at least 190 samples after the detection's start. A reserved slot of the detection is freed in P2 as after a rejection, slots whose ``carrier`` named the taken slot follow its new role, ``ev_duplicate`` counts the replaced detection, and the new start is written in the cycle after P2, in which no detection is granted. The same-sector near compare is made beside the duplicate compare in the grant cycle and registered, so the grant-and-mark loop only gains the grant hold and a 2-input select on the start registers' shared input.
   * - ``sqr_corrector``, ``sqr_bit_assigner``
     - Report. Without a ``[[retimed]]`` entry, sign-off's rtl check left 1,068 registers and 28 SRAM address inputs unproved on the synthesised netlist of commit cac99dd. Synthesis stores ``trial_select[0]`` and ``trial[0]`` in one flop, and ``s1_slot[0]`` and ``s1_index[0]`` in another, because each pair has the same next state. The unproved points start at ``trial``, ``trial_select``, ``subset`` and ``s2_other``, which read the merged bits (run record The rtl check and the registers that synthesis merges).
     - Bit 0 of ``trial_select`` is read from ``trial[0]`` instead of a second flop, and S2 computes its slot from the S1 sector and index, so ``s1_slot`` is gone. The twelve bench runs write the same logs as the RTL of cac99dd, the four-state simulation passes, and the rtl check proves every register of the synthesised netlist with no ``[[retimed]]`` entry.
   * - ``sqr_slot_allocator``, ``sqr_correlator``
     - Failing test, resolution run case 3k. In sector 1 (CTRL 1, DUP_WINDOW 1) the 56-bit squitter at 495 (amplitude 680) opened a slot, and the squitter at 504 (1,560), nine samples later and more than twice as strong, took it over, so 5c04b8aa29006f never left. The takeover weighed amplitudes alone and could not tell a false start from a message.
     - The correlator passes ``Aligned`` with each detection (``det_aligned``), and the allocator keeps it per slot beside ``start``. A young slot is taken over only when its own start or the detection's lies on the grid of an open slot of the sector. Both 495 and 504 lie off every grid and passed the edges test on edges of their own, so both keep a slot. The false start of 3b at 8962 lies on A's grid, so 3b keeps its takeover, and so does 3d, where the detection at 11585 lies on 10775's grid.
   * - ``sqr_bit_assigner``
     - Failing test, resolution run case 3j. A slot of no message at set 3080 (amplitude 780, made of the data pulses of 2255 and 2825) never had an isolated window, so it kept its detection's amplitude while it decided the pulses of the 56-bit squitter alone in the air at 3548 (420) as its own. Its subtraction left every chip of 3548's slot at or below zero, and 3548 left as 2c5e4953640876, its word shifted right by one bit, marked CRC correct.
     - A decided bit whose first chip is quiet and whose second is not lowers ``tracked`` to a quarter of the second chip's raw energy when that is less, flagged or isolated or not. The compare is registered in S10 beside the empty bit (a 17-bit compare of registers), and S11 gains one select in front of the tracked write-back.
   * - ``sqr_bit_assigner``
     - Report. Sign-off timing on the layout of run route-e81f891 misses setup at the slow corner by 0.402 ns on six endpoints from ``s8_samples`` to ``s9_energy``: the chip energy, a sum of five 16-bit samples, took 7.24 ns of logic in S8, and the launch clock arrived 0.58 ns after the capture clock.
     - S7 registers the first and last samples of the window and the sums of samples 1 and 2 and of samples 3 and 4, and S8 adds the three. The energy and the early-late difference are the same in every visit.
   * - ``sqr_correlator``, ``sqr_slot_allocator``
     - Failing test, resolution run case 3l. In sector 1 (CTRL 1, DUP_WINDOW 1) the 56-bit squitter at 501 (amplitude 680), on the chip grid of the open 112-bit slot at 216, opened a slot, and the squitter at 508 (1,560), seven samples later and more than twice as strong, took it over, because a start on an open slot's grid was taken for one made of other energy. 5c04b8aa29006f never left.
     - The correlator passes a suspect flag with each detection (``det_suspect``) in place of ``Aligned``: the candidate lay on a relevant slot's grid and its chip 4 or 5 showed pulse edges of that grid, which the quiet-edges test measures and does not apply there. The allocator keeps the flag per slot, and a young slot is taken over only when it or the detection is suspect. 501 passed the quiet-edges condition and 508 lay off every grid, so both keep a slot. The false start of 3b at 8962 and the detection of no message at 11585 in 3d, which took the slots of 8968 and 11578's neighbours before, are suspect, so 3b and 3d keep their outcomes.

Bench after the changes: every run passes but the workload run, as before, and the four-state simulation passes. For the correlator change this was read from the bench's own runs in RTL simulation, not from a sign-off run. For the copy register the ten bench runs were made in RTL simulation before and after the change. The workload run fails with the same lines (20 of 24 slots open, 54 of 64 squitters granted, round_cycles 36, retire_cycles 54, 8 of 3,011 checks failed). A trace of the SRAM writes shows the same addresses, words and order in every run, one cycle later, apart from the resets run's writes from its random start state before the first reset. The only other difference is the fifo_wait count of the full_reset run, 118 against 119, because each record reaches the corrector a cycle later while the stream drains as before. The new stage has not yet been through synthesis, placement or sign-off timing.

For the control registers' synchronous reset, sign-off's bench group ran on the changed RTL: 16 of 17 items pass and the workload run fails with the same line as before (20 of 24 slots open); the resets and registers runs pass, and the four-state simulation passes (408 ``clk_ctl`` cycles without an unknown control output). The changed RTL was synthesised and placed (``make place``), and ``scripts/reset_arcs.tcl`` read the placed database at the slow corner with placement estimates, where the unbuffered reset and clock nets make every slack meaningless. There the worst path from the control reset's synchronisers into ``clk_core`` is the core reset's own synchroniser input, while on the current RTL's placement it runs through a cleared control register into ``g_sector[0].u_correlator.pending_valid``. The change has not yet been through the clock tree, routing or sign-off timing.

For the lag read, sign-off's design and bench groups ran on the RTL before and after the change. Case 2 of the resolution run fails before it (I's record at set 877 fails with syndrome 0x0C2B38) and passes after it (I leaves CRC correct with its sent bits), and the run's other failures, of the cases of copy roles and near-miss detections, are the same line for line (27 of 1,024 checks failed before, 26 of 1,026 after). Each of the other eleven runs wrote the same log apart from the simulator's own times. The workload run fails as before: 54 of 64 detections granted under the six-deep traffic, 29 of them at the start of a squitter of the traffic (counted by a probe of the allocator's input in a scratch build), 20 of 24 slots open at once, six failed records that no case expects and 8 of 3,011 checks failed. The four-state simulation passes (408 ``clk_ctl`` cycles without an unknown control output). In scratch builds at eight and ten slots a sector case 2 fails before the change and passes after it, as at six. The change has not been through the flow's synthesis, placement or sign-off timing.

For the roles of copies in adjacent sectors, sign-off's design and bench groups ran on the changed RTL: 17 of 19 bench items pass. Every run but the resolution run gives the same log as on the RTL before, the workload run's included (20 of 24 slots open, 54 of 64 squitters granted, the same six failed records that no case expects). The resolution run fails only in its cases 2 and 3a to 3d (17 checks, as before). The four-state simulation passes (408 ``clk_ctl`` cycles), and a simulation of ``sqr_stats`` alone over 600,000 cycles of random counts matched a reference count of ``SHADOWS`` through nine wraps of the low half and failed with the carry condition changed. The changed allocator has not been through the flow, gate-level simulation or sign-off timing.

For the empty-bit count, sign-off's design and bench groups ran on the RTL with the count of small residuals at 28 and on the present rule. Every run but the workload run wrote the same log apart from the simulator's own times. In the resolution run part 3c's record of no message at 27164 is dropped by both, and the run fails 15 of 1,031 checks in each. Without any count it fails 16 of 1,032, that record included (a scratch build that ignores the mark). The workload run fails as before (20 of 24 slots open, 54 of 64 squitters granted, round_cycles 36, retire_cycles 54). A probe trace of its allocations and chip residuals is the same without a count and with the present rule, so the grants, and the 29 of them at the start of a squitter of the traffic, are unchanged. Its failed records that no case expects fall from six without a count to four at 28 (sets 13202, 13249, 13319 and 13731) and to three now, because the slot at 13731 counts 2 empty bits in residual and 36 with the raw test. The four-state simulation passes (408 ``clk_ctl`` cycles without an unknown control output). In scratch builds of ten slots a sector every run gives the same log at 28 and now, and in both scratch cases below the weak messages keep all 200 records and no all-zero record of no message passes, as at six.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - no count
     - residuals, 28
     - now, 36
   * - random traffic: CRC-correct records of sent messages
     - 6,487
     - 6,487
     - 6,487
   * - random traffic: CRC-correct records of no message
     - 12
     - 3
     - 3
   * - random traffic: failed records
     - 9,977
     - 9,617
     - 9,743
   * - random traffic: most empty bits of a CRC-correct record of a sent message
     - 15
     - 15
     - 15
   * - weak message under a stronger one: records kept of 200
     - 200
     - 177
     - 200
   * - detection of no message behind another: all-zero records of 50
     - 25
     - 25
     - 0
   * - resolution run: checks failed
     - 16 of 1,032
     - 15 of 1,031
     - 15 of 1,031
   * - workload run: checks failed, records
     - 8 of 3,011, 110
     - 6 of 3,011, 108
     - 5 of 3,011, 107

The random traffic is two messages deep, 12 scratch runs of 1,500 squitters each (FLAG_FRACTION 2, 4 and 7, DUP_WINDOW 1, 4 and 8, noise 0 and 8, one to four sectors, failed records delivered), with probe traces of every chip's raw energy and residual. The traces are the same in every build, and the RTL's mark agreed with the rule applied to the traces in every one of the 243 slots that it marked. No bit among bits 0 to 55 of the 363,272 of the passing records had both chips quiet, and the larger chip of a bit held at least 0.28 of the tracked pulse (a low-confidence bit), 2.3 times the bound. Of the twelve records of no message that pass the CRC without a count, nine counted 51 to 56 with the present rule and are dropped (one of them counted 33 in residual alone). Two of the three that remain carry energy of sent messages, one of them shifted by a bit, and count 1. The third lies under the pulses that a slot of no message decided on silence, with a message under both, and counts 6.

The two scratch cases are those of the Reason column. In the first, 200 pairs with the preamble gain of the stronger message spread over 1.206 to 1.218, 145 weak messages counted 17 to 32 empty bits and the rest none, and the limit of 28 dropped 23 records that would have passed. In the second, both detections are preamble-only inputs of 2,000 and 1,000 a sample without noise, at every offset with q from 17 to 26. With noise of 8 a sample the first slot decides noise, and no record of either passes with the count at 28 or now, while the present rule marks all 100 slots. The limit lies between the most that a decodable message counted, 32 in the first case and 15 in random traffic, and the least of a slot of no message whose record passed the CRC, 38 in part 3c, whose first 17 bits lie under the pulses of another detection of no message (set 26219, amplitude 320) and over the message at 26907. A decodable message under one stronger message on its grid counts binomially with one half over the bits under it, so it reaches 36 with a probability of 1.3e-3 with 50 bits there and 1.5e-2 with 55. Such a pair 10 samples apart, which would put 55 bits under the stronger message, gives a single detection in the present correlator. Three other forms were judged on the same traces and not adopted. A bit empty when each of its chips passes either test raised the most empty bits of a passing record from 15 to 31, because a chip whose energy another slot took and a chip from which another slot subtracted a pulse that is not there then count together. A bit empty when the larger of its residuals lies within the bound raised it to 38. The one-sided test on residuals, both chips below a fraction of a pulse, loses weak messages under much stronger ones, which decode from residuals below zero (up to 54 empty bits of a passing record). The change has not been through placement or sign-off timing.

Both cases are now in the testbench's resolution run, as 3f and 3g (commit 3d38453). 3f puts one pair in each sector, a 56-bit squitter at 1,600 a sample and a 112-bit squitter at 14,400 starting 60 samples later on its grid with its preamble at a gain of 1.21, whose records carry an amplitude 9.9% above the pulse energy; the bits are chosen so that the weak messages count 22, 27, 30 and 33 empty bits. 3g places preambles of 2,000 and then 1,000 a sample in each sector at offsets of 85, 93, 107 and 124 samples with ``DELIVER_FAILED`` set, and every one of the eight slots counts 36. Both pass on the present RTL. On scratch copies of the RTL, counting residuals alone with a limit of 28 dropped the weak messages that count 30 and 33 (4 checks of 3f failed) and let the weaker slots of 3g leave, and the raw-energy test removed alone let 3g's four weaker slots leave the all-zero word marked CRC correct (11 checks failed), while 3f passed.

For the tie order, sign-off's design and bench groups ran on the RTL before and after the change, and each of the twelve runs wrote the same log apart from the simulator's own times. The resolution run fails only in its cases 3a to 3d (15 of 1,031 checks), and the workload run fails as before: 54 of 64 squitters granted, 20 of 24 slots open at once, 6 of 3,011 checks failed and 108 records, with the same four failed records that no case expects (sets 13202, 13249, 13319 and 13731). A probe of the allocator in a scratch build found no detection of the same amplitude as a carrier that it met in any of the twelve runs, so the bench does not reach the rule. Scratch cases outside the bench, at six, eight and ten slots a sector, gave the record from sector 0 for one squitter at equal levels in sectors 0 and 1, in sectors 0 to 2 and in all four, with and without a squitter in sector 0 before it, where the RTL before the change gave sector 1 after that squitter. The same scratch bench showed that ``ev_shadow`` counts the groups after the substitution for the P2 of the previous cycle: a squitter X in sectors m and m + 2 and a squitter Y one sample later in sectors m + 1 and m + 3, whose two detections are granted in consecutive cycles and each meet both groups, give ``SHADOWS`` 3 and one record for every m, and a scratch copy that counts the carriers read in P1 reads 4 and breaks the counter identity. The four-state simulation passes (408 ``clk_ctl`` cycles). The change has not been through the flow, gate-level simulation or sign-off timing.

For the takeover, the twelve bench runs of design.json were built with Verilator 5.046 (``--binary --timing``, ``+define+FUNCTIONAL``, the kit's cell and SRAM models) on the RTL before and after the change and run with their own plusargs. Runs 1 to 11 wrote the same log apart from the simulator's own times, so the workload run fails as before (7 check lines: 20 of 24 slots open, 54 of 64 squitters granted and the same five failed records that no case expects, sets 7016, 13731, 13202, 13249 and 13319). The resolution run fails 9 of 2,453 checks against 15 of 2,447 before, and no check that passed before fails.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Case
     - Before
     - After
   * - 3b, ``DUP_WINDOW`` 4
     - C at 8962 (420, 5 flags) and at 8968 (1,728), both CRC correct; 1 check failed
     - A, B and C once each, CRC correct, C at 8968 in the slot of 8962; ``DUPLICATES`` 1
   * - 3b, ``DUP_WINDOW`` 8
     - C's detection dropped as a duplicate; C at 8962 fails, A and B fail; 3 checks failed
     - A, B and C once each, CRC correct, C at 8968; ``DUPLICATES`` 1
   * - 3d
     - 5a435997319694 at 12110 (811); 5 checks failed
     - 5a435997319694 at 12113 (2,028); 9686, 10513 and 11578 still lost; 3 checks failed
   * - 3a, 3c
     - 2 and 4 checks failed
     - the same lines

A probe copy of the allocator printed three takeovers in the resolution run: 8968 over 8962 in both 3b settings, and in 3d a detection at 11585 (amplitude 1,860) over the slot of the split-bit message at 11578 (640). The detection at 11585 is the data of 10775 on its slot's grid, and 11578 left no CRC-correct record before the change either. With that slot gone, the explained test no longer drops the candidate at 12113, and the candidate at 12110 is no longer released, so 3d's timestamp is right because a weak real message lost its slot to a stronger start of no message, not because 12113 replaced 12110. The allocator cannot tell these apart, which the Decoder document's Limits now state. Case 3a is not reached, because the message at 487 (amplitude 200) is weaker than the false slot at 477 (472).

Sign-off's bench group (``signoff run --only bench``) gave the same check lines (17 of 19 items pass, the workload and resolution runs open). A Yosys synthesis of the allocator alone at six slots a sector, mapped to the typical-corner library without timing, gives 12,159 cells (174,759 um2, 747 flops) against 11,463 (165,048 um2, 701 flops), an estimate that the flow has not confirmed. With case 3j in the testbench the resolution run fails 15 of 2,550 checks against 21 of 2,544 before, and 3j's six failed checks and its records are the same before and after, because its slot of no message at 3080 lies 468 samples before the message alone in the air at 3548, far outside the window. Scratch builds at ten slots a sector gave the resolution run the same log as at six, before and after. Not run: gate-level simulation, coverage, mutants, the loop check (``scripts/check_loops.tcl``) and every step of the flow.

For the grid condition of the takeover, the twelve bench runs of design.json were built with Verilator 5.046 (``+define+FUNCTIONAL``, the kit's models, three build threads) on the RTL of e81f891 and on the changed RTL, with the testbench before case 3k. Every run wrote the same log apart from the simulator's own lines: the workload run fails 7 of 3,011 checks as before, the resolution run 15 of 2,550 in cases 3a, 3c, 3d and 3j, and the ten others pass. With case 3k in the testbench the resolution run fails 15 of 2,647 checks at six and at ten slots a sector, against 18 of 2,644 on e81f891 at six, and 3k passes. At ten slots every case before 3k gives the same records, counters and check lines as on e81f891. A probe copy printed the detections' edge sums and grid flags and the allocator's outcomes.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Case
     - e81f891
     - Now
   * - 3k
     - 212 (1,740) and 504 (1,560), CRC correct; 504 took 495's slot, 5c04b8aa29006f never left; ``DUPLICATES`` 1; 3 checks failed
     - 495 (680), 504 (1,560) and 212 (1,740) once each, CRC correct, no bit flipped; ``DUPLICATES`` 0
   * - 3b, ``DUP_WINDOW`` 4 and 8
     - A, B and C once each, CRC correct, C at 8968 in the slot of 8962
     - the same lines
   * - 3d
     - 5a435997319694 at 12113 (2,028); 9686, 10513 and 11578 lost; 3 checks failed
     - the same lines

The flags in these cases are those of the Preamble correlator's screening. In 3k, 495 passed the edges test with ``W(k)`` 2,176 in every pulse chip, two fifths of its amplitude of 5,440, and 504 with 4,992, neither on the grid of the slot at 212. In 3b the start at 8962 lies on A's grid and passed only through A's masked-edge credit (``W(0)`` and ``W(9)`` -1,920), while 8968 lies off every grid. In 3d the start at 11585 lies on the grid of 10775, whose data it is, and the real squitter at 11578 lies off every grid, so 11585 still takes 11578's slot. 3d's timestamp of 12113 still rests on that: a scratch variant that dropped a detection on a grid behind a young slot off every grid kept 11578, but 10775's data passed again at 11845 (1,860) and opened a slot, 12113 no longer qualified and 12110 was granted, so 5a435997319694 left no record at 12113 and the case failed 6 checks, and the leftover slot of a detection at 12448 broke the counter identity of 3d and of 1a in sector 1 (19 of 2,650 checks failed, with a scratch copy of case 3k). 10775's slot never tracks its amplitude down from 3,556 (the probe read ``tracked`` 3,556 up to chip 240), because no window of it is isolated, so its own-data band does not catch its data. The four-state simulation passes (408 ``clk_ctl`` cycles without an unknown control output). Not run: sign-off, gate-level simulation, coverage, mutants, synthesis, the loop check (``scripts/check_loops.tcl``) and every step of the flow. The change adds one flop to each correlator's pending candidate and output register and, in the allocator, one flop a slot, one an input register and three in P1, P2 and the restart, with one more term in P1's takeover test.
For the amplitude ceiling, the twelve bench runs of design.json were built with Verilator (``--timing``, ``+define+FUNCTIONAL``, the kit's cell and SRAM models, three threads) on the RTL before and after the change and run with their own plusargs. Runs 1 to 11 wrote the same log apart from the simulator's own times, so the workload run fails with the same 7 check lines (20 of 24 slots open, 54 of 64 squitters granted, the same five failed records that no case expects). The resolution run fails 13 of 2,552 checks against 15 of 2,550, and no check that passed before fails. A scratch build at ten slots a sector gave the resolution run the same change. A probe copy printed 26 ceilings over the twelve runs (8 in the resolution run, 9 in the workload run), none of which changed another record.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Case
     - Before
     - After
   * - 3j, set 3548
     - ``ts 3548 sector 2 slot 1 amp 420 crc_ok 1 flips 0 flags 5 syndrome 000000 bits 2c5e4953640876``, 2 checks failed
     - ``ts 3548 sector 2 slot 1 amp 420 crc_ok 1 flips 0 flags 5 syndrome 000000 bits 58bc92a6c810ec``
   * - 3j, the slot at 3080
     - ``tracked`` 780 to its end
     - 336 from its chip 93 (second chip 1,344, first chip 0)
   * - 3j, sets 1374, 2255 and 2825
     - lost, 4 checks failed
     - the same lines

2255 is still lost because ``FLAG_FRACTION`` 10 flags most of its bits under 2825, and its wrong split bits 10 and 62 are not both among the five flagged bits of smallest code. Cases 3a, 3c and 3d fail as before. Not run: the four-state simulation, gate-level simulation, coverage, mutants, synthesis and every step of the flow, so the timing of the added select is unchecked.

For the energy sum, the twelve bench runs wrote the same failing checks as on the RTL before (workload 7, resolution 13 at commit 1a86ab8's testbench; registers and overlap were also compared and pass). The sum was not checked by a formal equivalence run; the three-operand sum of two 17-bit pair sums and one sample is exact in 19 bits, as was the five-operand sum.

For the suspect flag, the twelve bench runs of design.json were built with Verilator 5.046 (``+define+FUNCTIONAL``, the kit's cell and SRAM models) on the RTL before and after the change. The workload run fails with the same 7 check lines, and the resolution run fails 14 checks against 17 before: 3l passes, and no check that passed before fails (3a, 3c, 3d, 3j and 3m fail as before). The other ten runs pass. A scratch sweep outside the bench, 132 pairs of DF11 squitters in sector 1 (the second 2 to 12 samples after the first at 0.5, 0.7, 1.4 and 2.3 times its level, alone, with the first on the grid of a 112-bit squitter, or with the second on it) and 100 cases of a DF11 with a sub-sample start near the grid of a 112-bit squitter, lost 157 messages before the change and 153 after it, and every message delivered before was delivered after, with the same six timestamps one sample off (three early and three late, all of sub-sample starts one or two samples beside the 112-bit slot's grid) and the same record of no message marked CRC correct (the second of a pair 10 samples apart, shifted by one bit, at the first one's start, while the first is lost). The four it gained are the first of a pair 7 to 9 samples apart with the second 2.3 times as strong, the first on the 112-bit slot's grid (three cases) or the second on it (one). Pairs up to 5 samples apart give one detection by design (Preamble correlator, Peak selection and output), and most of the losses are there. A scratch copy with ``SLOTS_PER_SECTOR`` 10 wrote the same 14 failing lines in the resolution run. Gate-level simulation, coverage and mutants were not run on the change.
