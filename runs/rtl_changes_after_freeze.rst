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
     - Failing test. A visit registered its own slot's lag in S0 and read the other slots' lags in S1, so a push written at the end of its S0 cycle reached only the other slots' side of the strength order, and the limit kept the old lag. In sector 3 with ``CTRL`` 3, a 56-bit squitter at set 1566 (1664 a sample), the only grant of the step released on the tick of cycle T, pushed J (set 464, 1376, lag 0) and I (set 877, 480, lag 1) by one step at the end of T + 16, the S0 cycle of visit 15, which is I's. The visit compared J's new lag 1 with its own old lag 1 and left J's pulses in I's window. Bit 53 of I was decided 1 without a flag, and its record left failed (8fb9efa45cd24fc5..., syndrome 0x0C2B38) because ``DELIVER_FAILED`` was set.
     - The visited slot's lag is selected in S1 from the lags of its sector that S1 reads for the strength order, and its S0 register is removed, so the limit and the strength order take every lag from one cycle. Generic synthesis of the module alone (Yosys, ``read_slang``) gives 11,256 cells before and 11,158 after at six slots a sector, and 16,551 and 16,281 at ten, five flops fewer in each. A placement estimate of the module alone at the slow corner (global placement, ``repair_design`` and ``repair_timing`` on placement parasitics, ports at the die edge) puts the limit path at 0.30 ns of slack, where it had 4.37 ns, while the worst path of S1, the chip under the window, has 0.10 ns before and 0.16 ns after.
   * - ``sqr_slot_allocator``, ``sqr_stats``
     - Failing test. A new detection took its role against the matching slot of lowest index that was not a shadow, and only that slot could swap, so a group of copies could keep two carriers or a carrier that was not its strongest detection. One 112-bit squitter in sectors 0, 1 and 3, granted in the order 1, 3, 0, left twice, from sectors 0 and 3, because sectors 1 and 3 are opposite and both opened as carriers. A squitter in sectors 0 and 3 was lost when another squitter in sector 2, one sample earlier, was granted first: its weak copy in sector 3 became that squitter's shadow, and sector 0's detection met only the shadow. Both were reproduced in RTL simulation at six, eight and ten slots a sector, with the squitters placed in every sector, and both pass after the change.
     - Every slot keeps the index of its group's carrier (``carrier``). P1 finds the matching slot of each adjacent sector by equality with the start and the start plus and minus one, and reads its carrier and that carrier's amplitude. The grant before names its own slot, and the grant two before has its amplitude bypassed. P2 weighs the detection against those carriers, keeps the strongest, makes every other slot of the joined groups a shadow and writes the new carrier into all of them. The grant before registers the carriers that it joined and the carrier that it left, and P2 takes those in place of what P1 read, so every comparison starts from registers. ``ev_shadow`` counts the new shadows (0 to 2), which ``sqr_stats`` adds to ``SHADOWS``, predicting the carry into the high half from bits 15 to 2. Yosys with the slow-corner library, six slots a sector, not placed: the allocator from 7,468 to 9,471 cells (854 to 1,041 flops, 117,103 to 144,089 um2), the statistics from 1,746 to 1,783 cells. An OpenROAD repair of the allocator alone without placement reads the worst setup slack into the role registers at +0.32 ns before and +1.23 ns after, and +1.04 ns for the whole allocator, in the grant stage as before (+0.98 ns).
   * - ``sqr_bit_assigner``, ``sqr_slot_table``, ``sqr_corrector``
     - Failing test. In sector 2 (CTRL 1, FLAG_FRACTION 7, DUP_WINDOW 1), after thirteen squitters from set 20928 two messages deep, a detection of no message at set 27164 (amplitude 232) opens a slot that decodes the silence left by a fully subtracted stronger slot as the all-zero word. Its syndrome is zero, so the record leaves marked CRC correct.
     - The bit assigner counts the bits among 0 to 55 whose two residuals both lie within an eighth of a pulse of zero, in a 5-bit tracker field that stops at 28, half of those bits. A slot at that count sets bit 0 of buffer word 6, and the corrector takes that buffer as failed and drops its record whatever ``DELIVER_FAILED`` says. The slot is still counted in ``RELEASED`` and its record in ``RECORDS_FAILED``. Generic synthesis at six slots a sector: bit assigner 11,256 to 11,610 cells, slot table 23,827 to 24,342, corrector 3,516 to 3,530.

Bench after the changes: every run passes but the workload run, as before, and the four-state simulation passes. For the correlator change this was read from the bench's own runs in RTL simulation, not from a sign-off run. For the copy register the ten bench runs were made in RTL simulation before and after the change. The workload run fails with the same lines (20 of 24 slots open, 54 of 64 squitters granted, round_cycles 36, retire_cycles 54, 8 of 3,011 checks failed). A trace of the SRAM writes shows the same addresses, words and order in every run, one cycle later, apart from the resets run's writes from its random start state before the first reset. The only other difference is the fifo_wait count of the full_reset run, 118 against 119, because each record reaches the corrector a cycle later while the stream drains as before. The new stage has not yet been through synthesis, placement or sign-off timing.

For the control registers' synchronous reset, sign-off's bench group ran on the changed RTL: 16 of 17 items pass and the workload run fails with the same line as before (20 of 24 slots open); the resets and registers runs pass, and the four-state simulation passes (408 ``clk_ctl`` cycles without an unknown control output). The changed RTL was synthesised and placed (``make place``), and ``scripts/reset_arcs.tcl`` read the placed database at the slow corner with placement estimates, where the unbuffered reset and clock nets make every slack meaningless. There the worst path from the control reset's synchronisers into ``clk_core`` is the core reset's own synchroniser input, while on the current RTL's placement it runs through a cleared control register into ``g_sector[0].u_correlator.pending_valid``. The change has not yet been through the clock tree, routing or sign-off timing.

For the lag read, sign-off's design and bench groups ran on the RTL before and after the change, and each of the eleven bench runs wrote the same log apart from the simulator's own times. The workload run fails as before: 54 of 64 detections granted under the six-deep traffic, 29 of them at the start of a squitter of the traffic (counted by a probe of the allocator's input in a scratch build), 20 of 24 slots open at once, six failed records that no case expects and 8 of 3,011 checks failed. The four-state simulation passes (408 ``clk_ctl`` cycles without an unknown control output). The case above was run in a scratch testbench at six, eight and ten slots a sector. I's record fails before the change and is correct after it in all three. The change has not been through the flow's synthesis, placement or sign-off timing.

For the roles of copies in adjacent sectors, sign-off's design and bench groups ran on the changed RTL: 17 of 18 bench items pass and every run's log is the same as on the RTL before, the workload run's included (20 of 24 slots open, 54 of 64 squitters granted, the same six failed records that no case expects). The four-state simulation passes (408 ``clk_ctl`` cycles), and a simulation of ``sqr_stats`` alone over 600,000 cycles of random counts matched a reference count of ``SHADOWS`` through nine wraps of the low half and failed with the carry condition changed. The changed allocator has not been through the flow, gate-level simulation or sign-off timing.

For the empty-bit count the bench group of sign-off ran at commit fa05411: 17 of 18 items pass and the workload run fails as before (20 of 24 slots open, 54 of 64 squitters granted, round_cycles 36, retire_cycles 54). A trace of its allocations and bit decisions is the same before and after, so the squitters of the traffic among the grants are unchanged. It now fails 6 of 3,011 checks instead of 8 and gives 108 records instead of 110, because the two failed records that no case expected at sets 7016 and 13774 came from slots with 53 and 38 empty bits and are dropped. Four records that no case expects remain (sets 13202, 13249, 13319 and 13731, all failed). In the other runs the records are the same as before. The rule marks five slots in all of the bench's runs (one in the length run, two in the registers run, two in the workload run), and none of them gave a record that passed the CRC. On probe traces of these runs, no record that passes had more than 3 empty bits of 56.

The case above was run in a scratch bench outside the testbench, before and after: the record at 27164 is gone, and the counters read 14 detections, 14 released, 8 correct, 1 corrected and 5 failed. In a scratch build of ten slots a sector the bench's runs give the same records before and after, apart from failed records of no message that are dropped (three in the full_reset run, one each in the sustained and workload runs) and one more message of the sustained run's backlog, which fills the store by its status. The runs that fail at ten slots (workload, sectors, backpressure, full_reset, sustained) fail on the same checks as before, less the lines of the records that are now dropped.

The limit comes from random traffic two messages deep, 12 scratch runs of 1,500 squitters each (FLAG_FRACTION 2, 4 and 7, DUP_WINDOW 1, 4 and 8, noise 0 and 8, one to four sectors, failed records delivered). The 6,487 records that passed with a message that was sent are the same before and after, and the most empty bits among them was 15. These are messages whose energy a stronger detection a few samples off the same message took, and which were decoded from the small residuals left. Twelve records of no message passed the CRC before the change and three after. The nine that are dropped were all-zero words from slots with 33 to 56 empty bits. Of the three that remain, two carry energy of sent messages (one of them shifted by a bit). The third is an all-zero word from a slot that lies under the pulses that another slot of no message decided on silence, whose subtraction leaves it only 2 empty bits. Keeping a marked slot's pulses out of the pulse map was tried in the same traffic and not adopted: it did not mend that case, and it lost 2 passing records while it gained 13. A one-sided test, both chips below a fraction of a pulse, was rejected on the bench's traces: weak messages under much stronger ones (up to 25 times in the sectors run) keep over-subtracted residuals below zero and still decode, and 13 to 18 of the 381 passing records would have been lost at any fraction from 1/16 to 1/4. The change has not been through placement or sign-off timing. The compare is registered in S10 and neither one-cycle loop changes.
