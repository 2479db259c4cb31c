Fifth routed pass, from a clean checkout
========================================

The current RTL (``rtl/`` unchanged since commit 2a04654) was taken from the clock tree to GDS, through the ECO and
into ``make signoff NUM_CORES=12``, in a clean checkout of commit cd0d1f3 with its build folder outside it. The
build folder began as a copy of run route-1ca4545's, whose stages up to detailed placement have the same inputs, so
``make`` ran again from the clock tree on, where the stage's hash covers ``skew_plan.tcl``.

A first start at commit eb67a11 stopped in the clock-tree stage after 5 minutes with ``can't read "delay_cells": no
such variable``. The flow sources its hooks inside a procedure, and ``skew_plan.tcl``, split out of
``skew_schedule.tcl`` in commit 910eacf, set its tables as locals of that procedure while its procedures read them as
globals. Commit cd0d1f3 sets both tables globally; a procedure-scoped ``source`` of the old file fails and of the new
one passes. Route-1ca4545 had not met this, because its clock tree was built before the split.

Before sign-off began, the checkout was moved to commit 9df0638, which differs from cd0d1f3 only in the README, in
``runs/`` (records, and the figures record with the wire length written by ``signoff --record``) and in one reason
of ``signoff/pending``; no stage reads them.

.. image:: route_cd0d1f3.png

The colours are those of the README's legend.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Stage
     - Wall time
     - Notes
   * - clock tree
     - 16.1 min
     - 105 registers on inner tree nets, 83 moved to leaves; ring capture 256 flops on 71 leaves through 90 delay
       cells, store capture 32 on 8 through 12; mean ``clk_core`` latency 2.638 ns slow, ``clk_ctl`` matched to
       2.596 ns with 16 buffers (placement parasitics)
   * - global route
     - 17.8 min
     - no overflow; 9,760,579 um; Metal2 56%, Metal3 53%, Metal4 24%, Metal5 17% of capacity
   * - detailed route
     - 119.7 min
     - 0 violations after the first passes; three antenna rounds (7, then 2, then 0 nets); 7,373,608 um
   * - final report and GDS
     - 13 min
     -
   * - ECO
     - 72 min
     - before: setup -0.179 ns slow, hold -0.059 ns fast; repair of 17 slew, 62 fanout and 32 capacitance
       violations (86 buffers in 103 nets, 17 cells resized) and 111 setup endpoints; after repair +0.065 ns setup
       slow, +0.050 ns hold fast; 528 routed nets changed and routed, antenna rounds 22, 1, 0 nets; ring capture
       +0.199 to +0.439 ns slow, +0.102 to +0.249 ns fast after the delay cells' kinds were chosen again

``make signoff``
----------------

Sign-off of the ECO's database (variant ``base_eco``) by ``make signoff``. ``signoff`` ended with **SIGNOFF OPEN**
(not signed off): 21 groups passed, none failed, and bench, coverage, mutants, gatesim, power, IR drop, electrical and
goals stayed open on their pending rows. The groups in the order they ended:

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - Check
     - Result
     - Figures
   * - design, size, structure, placement, equiv, crossings, antenna, grid, parasitics, macros, corners,
       exceptions, constrained, clocks, sdc, rtl, routing
     - PASS
     - 87,340 cells against the 206,000 planned
   * - slack
     - PASS
     - 36 of 36; setup +0.0508 ns slow (``u_bit_assigner.s2_chip[5][1]`` to ``s3_overlap[17]``), hold +0.0425 ns
       fast in both modes (``u_store.copy_start`` to ``g_sector[1].u_correlator.det_start[19]``), recovery +2.140 ns,
       removal +0.251 ns
   * - LVS
     - PASS
     - 12 of 12
   * - DRC
     - PASS
     - the kit's main rules, ended 36 minutes after sign-off began
   * - record
     - PASS
     - 14 of 14 figures within 2% of runs/signoff.csv, the wire length (7,402,900 um) among them
   * - bench, coverage, mutants
     - OPEN
     - the workload run fails (20 of 24 slots); every other run passes
   * - gatesim
     - OPEN
     - 18 of 20, the workload run on both netlists
   * - power, IR drop
     - OPEN
     - need the workload run's activity
   * - electrical
     - OPEN
     - slew and fanout pass; 10 pins over the 300 fF capacitance limit at the slow corner in both modes, worst
       ``place50898/X`` 333.6 fF and ``place47247/X`` 333.4 fF (6 pins, worst 308.8 fF, on route-1ca4545)
   * - goals
     - OPEN
     - ``bench_round_cycles`` and ``bench_retire_cycles`` are not recorded while the workload run fails

The project's own checks in the same ``make signoff``:

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - Check
     - Result
     - Figures
   * - feed points
     - PASS
     - the committed list matches the floorplan
   * - scan flush
     - PASS
     - 8 chains of 2,428 to 2,433 flops, none failing
   * - four-state
     - PASS
     - 408 ``clk_ctl`` cycles without an unknown control output
   * - clock tree, slow
     - FAIL
     - nominal 2.773 ns, latest sink 3.227 ns against 2.7 (15,125 of 18,927 sinks over); skew outside the groups
       0.578 ns (limit 0.6, 0.721 on route-1ca4545); ``ring_capture`` +0.199 to +0.454 ns against +0.30 +/- 0.15,
       ``store_capture`` +0.274 to +0.349 ns
   * - clock tree, fast
     - PASS
     - nominal 1.235 ns, latest 1.502 ns, skew 0.377 ns; ``ring_capture`` +0.102 to +0.261 ns, ``store_capture``
       +0.142 to +0.180 ns against +0.15 +/- 0.15
   * - hold share
     - PASS
     - 1,394 hold buffers, 1.02% of the standard-cell area (limit 8%)
   * - reset assertion, slow
     - FAIL
     - -3.006 ns from the ``clk_ctl`` reset into ``g_sector[2].u_correlator.threshold[5]``, -1.785 ns from the
       ``clk_core`` reset into ``u_regs.s_axil_rdata[5]``; hold +1.966 and +1.505 ns
   * - reset assertion, fast
     - PASS
     - +4.421 and +3.976 ns setup, +0.752 and +0.526 ns hold
   * - floorplan
     - PASS
     - 11 sections
   * - view check
     - PASS
     - both corners and modes
   * - skew table
     - PASS
     - doc/skew_schedule_measured.rst written again from this run's ECO database; it named the run after the
       checkout's commit (route-9df0638), so it was written once more with ``SKEW_RUN=route-cd0d1f3``. In its
       measure, the mean of the early and late arrival, ``ring_capture`` lands inside its window (+0.190 to
       +0.433 ns slow), where the clock-tree check's late arrivals put one member 4 ps past it

The sign-off verdict is SIGNOFF OPEN and two own checks fail, so ``make signoff`` ended with a failure and the design
is not signed off. Against route-1ca4545, setup and hold gained 14 and 11 ps, the skew outside the groups came within
its limit at the slow corner and the clock tree now passes at the fast one, and the capacitance misses grew from six
pins to ten. The causes of the misses left, and the work on each, are in runs/trial_tree_buffers_1ca4545.rst,
runs/reset_assertion_1ca4545.rst and the pending list.
