First routed pass of the frozen RTL
===================================

The frozen RTL (commit 4bca67b) was taken from synthesis to GDS with eight threads by ``make final`` at commit 8952cc5, with the final report's notch fix of commit 7755326 added by hand, and the whole sign-off run was made on it in both modes, at the slow, typical and fast corners with extracted parasitics (``signoff run`` at commit 1b09553, five threads, 57 minutes to LVS). The own checks ran from ``make signoff`` at the same commit.

.. image:: route_4bca67b.png

Each unit has its own colour; SRAMs are dark grey.

.. list-table:: Stages
   :header-rows: 1
   :widths: 30 14 56

   * - Stage
     - Wall time
     - Notes
   * - synthesis to detailed placement
     - 26 min
     - Yosys 3.9 min, global placement 16 min
   * - clock tree
     - 20 min
     - ``clk_core`` mean latency 3.17 ns at placement, ``clk_ctl`` matched with 22 buffers, 3,278 hold buffers
   * - global route
     - 44 min
     - no overflow; repair left -0.897 ns on one event counter's carry chain, 190 more hold buffers
   * - detailed route
     - 148 min
     - 35,332, 7,709, 6,188, 300, 42, 18 and 0 violations; two antenna rounds (28, then 1) each rerouted to 0
   * - final report, GDS
     - 16 min
     - ORFS stopped on the notch's system obstructions (ODB-1111), fixed by a hook that releases them

Sign-off verdict: SIGNOFF FAIL. Passed: lock, design, size, equiv, placement, antenna, parasitics, corners, grid, exceptions, constrained, routing, macros, lvs. Failed or unable to judge, each now in ``signoff/pending``:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Check
     - Result and cause
   * - bench, coverage, mutants, power, ir, goals
     - The workload run fails (six-deep overlap beyond the correlator's detection, see the pending row), and coverage, mutants, power and IR drop refuse to judge while it does. Power and IR drop were therefore not measured.
   * - gatesim
     - overlap, sectors and length fail on both netlists from every start: synthesis reads two signed size-cast indices by the language's rule, unlike the simulator (runs/rtl_changes_after_freeze.rst). Corrected in commit b09dc9f.
   * - slack
     - setup -0.626 ns slow (78 endpoints, TNS -22.6 ns), recovery -0.030 ns, hold -0.042 ns fast in func; in shift mode, output hold -1.06 ns on the stream outputs and input hold -0.505 ns on the reset inputs
   * - electrical
     - 44 slew and 31 capacitance misses at the slow corner (worst 3.78 ns and 595 fF), six clock-tree root buffers with fanout 16
   * - clocks
     - clock slew up to 472 ps at the typical corner on 86 pins; ``scan_clk`` port skew 1.76 ns against 1.2 ns
   * - structure
     - two constant response bits and 18 unread control-port inputs not listed; listed since with reasons
   * - crossings
     - a chain's last flop (clk_sys) drives ``scan_out[7]``, which the functional constraints time on clk_core; listed since
   * - sdc
     - the functional constraints time the test inputs from the ideal clk_core edge instead of its mean arrival

Worst setup paths at the slow corner, functional mode::

    -0.626  u_allocator.used[2]                 -> u_allocator.slot_shadow_role[14]
    -0.616  u_bit_assigner.s11_chip[0]          -> u_bit_assigner.writeback_flag_position[20]
    -0.030  u_core_reset_sync.stage (recovery)  -> u_corrector.crc_word[4]/RESET_B

The flow's own session read these paths 0.4 to 0.6 ns better, because it estimates nominal wire capacitance while sign-off scales its extraction by 1.12 at the slow corner. The flow now applies the same scaling in every stage (``flow/scripts/layer_rc.tcl``); on the next netlist the setup slack after the tree reads +0.048 ns with it.

Own checks (``make signoff``)::

    scan_flush        PASS  8 chains of 2,402 flops, 4 lockup latches
    fourstate         PASS  408 clk_ctl cycles without an unknown control output
    clock_tree slow   FAIL  nominal 1.996 ns, latest 2.369 ns, skew 0.867 ns (limit 0.6)
                            ring_capture +0.199 to +0.373 ns, store_capture +0.206 to +0.337 ns (plan +0.30)
    clock_tree fast   PASS  nominal 0.871 ns, skew 0.384 ns
                            ring_capture +0.089 to +0.165 ns, store_capture +0.088 to +0.147 ns (plan +0.15)
    hold_share        PASS  3,881 hold buffers, 63,375 um2 of 2,252,643 um2, 2.81% (limit 8%)
    floorplan         PASS  11 sections, utilisation 52.0%
    power_sources     PASS  the committed feed points match the floorplan

The clock-tree figures come from the script's own extraction without sign-off's capacitance scaling, so the slow-corner latency is a little low. The tree of this run was built before the fixed root multiplexer, trunk and gate clones; at placement it read 3.36 ns nominal and 1.12 ns skew, and the routed figures are much lower because the placement estimate takes every clock wire at the platform's clock RC.

Not run or not finished: the DRC deck was still running when this record was written; the ECO stage was not run on this database, since the RTL faults above call for a new netlist; the hand-off views were written (``build/views``) but not compared with anything.

A second run of the same netlist with the newer clock-tree scripts (``cts2-4bca67b``) was stopped in detailed routing once the RTL faults were known, and a run of the corrected RTL (``next-b09dc9f``) was still in global routing at the end of the session, with congestion that took the router into a second round of overflow iterations.
