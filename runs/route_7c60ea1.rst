Own clk_core tree through the ECO and make signoff
===================================================

``make signoff NUM_CORES=12`` at commit 7c60ea1, in the checkout, over a build folder that held the own-tree flow's
stages up to the final report (runs/trial_own_tree_003af38.rst, variant D: the flow's own ``clk_core`` tree and the
clock pins on the notch's vertical edge). The stage hashes of synthesis to routing were equal to the stamps, and
``make`` printed only ``eco: inputs changed`` (commit da9d1b5 had named the ECO's slew-buffer nets apart), so it ran
both ECO rounds, the report, the GDS, the views, ``signoff`` and every own check in one piece.

.. image:: route_7c60ea1.png
   :alt: routed layout of run route-7c60ea1 after the ECO

Run
---

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Step
     - Wall time
     - Notes
   * - ECO round 1
     - 39 min
     - 0 nets in parts; before repair setup +0.132 ns slow, hold +0.002 ns fast. 32 drivers within 10% of their
       capacitance limit sized up, 6 buffers and 1 tie cell for 10 macro pins over their slew limit, the groups'
       delay cells chosen again (``store_capture`` from +0.202..+0.530 to +0.169..+0.366 ns slow, ``ring_capture``
       +0.243..+0.350 ns), 44 new buffers sized up; after repair setup +0.229 ns, hold +0.038 ns; 472 routed nets
       changed.
   * - ECO round 2
     - 34 min
     - read setup +0.218 ns slow and hold +0.042 ns fast on round 1's routes; one driver within 10% of its limit,
       so it repaired: hold +0.050 ns fast, 6 new buffers sized up, 49 routed nets changed.
   * - report, GDS, views
     - 25 min
     - no ``STA-1652`` line in the views' sessions.
   * - ``signoff`` and own checks
     - 59 min
     - ``signoff`` with 12 threads, DRC (2,432 s) and LVS (2,393 s) the longest. The whole run took 2 h 37 min
       (14:54 to 17:31 UTC).

``signoff``
-----------

**SIGNOFF FAIL** (not signed off): 19 groups passed, four failed.

.. code-block:: text

   FAIL  crossings    7 of 8 items passed, 314 s
           fail synchroniser/rst_adc_n: rst_ctl_n to u_ctl_reset_sync.stage[0]: stage 1 of 2
           (u_ctl_reset_sync.stage[0]) must feed one flip-flop of its own clock and nothing else, and feeds
           scan_lockup_4_2, u_ctl_reset_sync.stage[1]
   FAIL  slack        33 of 36 items passed, 1179 s
           fail hold/shift/slow_1p08V_125C: -0.10691 ns (at least 0), m_axis_tready to
           u_out_fifo.m_axis_tvalid$_DFFE_PN0P_/D; 3 of 39885 endpoints miss, by 0.1196 ns in all
           fail hold/shift/typ_1p20V_25C: -0.109 ns (at least 0), ...; 3 of 39885 endpoints miss
           fail hold/shift/fast_1p32V_m40C: -0.13749 ns (at least 0), ...; 9 of 39885 endpoints miss,
           by 0.5488 ns in all
   FAIL  clocks       14 of 16 items passed, 1573 s
           fail slew/func/typ_1p20V_25C: 155.1 ps (at most 150), u_store.write_data[27]$_DFF_PN0_/CLK;
           2 of 19463 pins over
           fail slew/shift/typ_1p20V_25C: 155.1 ps (at most 150), same pin
   PASS  routing      6 of 6 items passed, 1814 s
   PASS  lvs          12 of 12 items passed, 2393 s
   PASS  drc          3 of 3 items passed, 2432 s
   FAIL  record       9 of 14 items passed, 0 s
           fail cell_area_um2: 2.1412e+06, recorded as 2.2402e+06 (within 4.48e+04)
           fail excepted_endpoints: 218, recorded as 214 (within 0.02)
           fail hold_slack_ns: -0.13749, recorded as 0.03184 (within 0.167)
           fail setup_slack_ns: 0.21822, recorded as 0.037124 (within 0.167)
           fail wire_length_um: 7.3692e+06, recorded as 7.56e+06 (within 1.51e+05)
   figures: synth_cells=1.7788e+05 die_area_um2=6.1386e+06 core_area_um2=5.9866e+06 cell_area_um2=2.1412e+06
   wire_length_um=7.3692e+06 period_ns=8.333 setup_slack_ns=0.21822 hold_slack_ns=-0.13749 timed_endpoints=90063
   exceptions=16 excepted_endpoints=218 max_delays_ns=16.333
   SIGNOFF FAIL homam_sqr (not signed off): 19 passed; failed: crossings, slack, clocks, record; open: bench,
   coverage, mutants, gatesim, power, ir, goals; not applicable: frozen, rebuilt, levels, faults

Setup and hold in the functional mode pass at every corner: setup +0.218 ns slow (+0.076 ns on route-8f2c223),
hold +0.160 ns slow, +0.097 ns typical and +0.050 ns fast. Every slew, capacitance and fanout limit of the
electrical group is met; DRC, LVS, antenna, routing, grid, parasitics, macros and equivalence pass. Open are the
workload run and the groups that need it, each on its pending row.

Causes
------

Each failure is new with this flow; none was seen on route-8f2c223.

- Crossings. The stitch after global placement orders each clock tree's flops in bands and puts the trees one after
  another, and it keeps a synchroniser's first stage only off a chain's end. With the clock pins on the notch's edge,
  the ``clk_ctl`` part of chain 4 now ends on ``u_ctl_reset_sync.stage[0]``, whose output then feeds the lockup latch
  ``scan_lockup_4_2`` ahead of the ``clk_core`` part. The flop before it in the chain is the synchroniser's own
  second stage.
- Shift hold. The ``clk_sys`` and ``clk_adc`` trees carry three ``sg13g2_dlygate4sd3_1`` cells on their ``scan_clk``
  inputs, sized for the tree builder's ``clk_core`` latency. The own tree is 0.65 ns earlier at the slow corner, so
  the stream registers are now clocked after the ``clk_core`` register that the ``scan_clk`` port budgets refer to:
  at the fast corner the reference arrives at 1.231 ns and ``u_out_fifo.m_axis_tvalid`` at 1.600 ns, through the three
  cells (0.26 ns each). The flow times the inputs on their functional clocks alone, so neither the flow's repair nor
  the ECO saw the shift-mode hold on ``m_axis_tready``.
- Clock slew. Leaf ``ctree_leaf_3134`` (``sg13g2_buf_8``) drives the store SRAM's ``A_CLK`` and ``B_CLK`` and six
  registers; the SRAM pins' load gives two of those registers 155.1 ps of slew at the typical corner, which the flow
  and the ECO, with the slow and fast corners loaded, do not time.
- Record. The own tree halved the clock-buffer area and moved cell area by 4.4%, wire length by 2.5% and setup slack
  by 0.18 ns from the recorded figures (``runs/signoff.csv``); hold is the shift-mode miss above.

Fixes (commit 5f6004d, the ECO's first round)
----------------------------------------------

- A synchroniser's first stage whose output feeds a lockup latch changes places with the flop before it in its
  chain, which is on the same tree; the latch then takes that flop's output. On this run's routed database the rule
  moves one stage, ``u_ctl_reset_sync.stage[0]``, ahead of ``u_ctl_reset_sync.stage[1]`` (a session on the database
  that ran the rule alone).
- Each ``clk_core`` leaf that drives an SRAM clock pin takes an ``sg13g2_buf_16``: six leaves on this database.
- The data inputs (``adc_mag*``, ``s_axil_*``, ``m_axis_*``) get their ``scan_clk`` budgets beside the functional
  ones, as shift sign-off times them, so that the ECO's hold repair delays ``m_axis_tready``. A session on this
  database without parasitics showed the path from ``m_axis_tready`` on ``scan_clk`` among the hold paths.

The fixes are in the ECO, which is the stage that the last violations belong to. The stitch and the tree stage
(``flow/scripts/scan_stitch.tcl``, ``flow/scripts/post_cts.tcl``) still make the first two conditions; moving the rules
there reruns the flow from global placement. The record's figures are renewed with ``signoff --record`` on the fixed
database.

Own checks
----------

``make signoff: 1 failed``: the ``signoff`` verdict. Every own check passes, the clock tree at both corners for the
first time.

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - Check
     - Verdict
     - Figure
   * - feed points
     - PASS
     - equal to the committed list (VDD 366, VSS 334)
   * - scan flush
     - PASS
     - 8 chains, 0 failing, 4 lockup latches
   * - four-state simulation
     - PASS
     - 408 ``clk_ctl`` cycles without an unknown control output
   * - clock tree, slow
     - PASS
     - nominal 2.110 ns, earliest 1.937 ns, latest outside the groups 2.431 ns; skew outside the groups 0.494 ns
       (limit 0.6); latest sink 2.514 ns at ``u_store.store_data[30]`` (limit 2.7, none over); ``ring_capture``
       +0.254 to +0.374 ns, ``store_capture`` +0.192 to +0.404 ns, both inside +0.30 +/- 0.15 ns
   * - clock tree, fast
     - PASS
     - nominal 0.917 ns, skew 0.248 ns, latest sink 1.105 ns; ``ring_capture`` +0.097 to +0.170 ns,
       ``store_capture`` +0.095 to +0.188 ns against +0.15 +/- 0.15 ns
   * - hold-buffer share
     - PASS
     - 1,070 hold buffers, 0.82% of the standard-cell area (1,524 and 1.10% on route-8f2c223)
   * - reset assertion, slow and fast
     - PASS
     - hold +2.155 ns slow, +0.687 ns fast (control reset into ``u_core_reset_sync``)
   * - floorplan
     - PASS
     - 11 sections, 52.4% of the fixed L core
   * - view check
     - PASS
     - both corners, both modes
   * - skew table
     - PASS
     - written as route-7c60ea1 and committed with this record: slow nominal 2.004 ns (mean of early and late with
       the derates), skew 0.471 ns, latest sink 2.389 ns

Against route-8f2c223, at the slow corner: nominal latency 2.755 to 2.110 ns (budget 2.10), latest sink 3.184 to
2.514 ns (limit 2.7), skew outside the groups 0.663 to 0.494 ns (limit 0.6). The pending row
``clock_tree_insertion`` leaves the list. The nominal latency stays 0.010 ns over its budget line, which the
check does not judge; the latest sink keeps 0.186 ns to its limit.

Left open
---------

- The workload run, and with it coverage, mutants, gate-level workload runs, power, IR drop and the throughput goals
  (pending rows).
- The crossings, shift-hold and clock-slew failures above, until a run of the fixed ECO is judged.
