Run route-e81f891: the rebuffer chains and the third ECO round
==============================================================

Commit e81f891 carries the RTL of commit 7a73d0c (the takeover without its grid condition, no two registers in one flop, no amplitude ceiling) and two flow changes: single-load rebuffer chains are removed after the global route's repair too, and the ECO has a third round on the second round's extracted routes. ``make signoff NUM_CORES=8`` ran it in a clean clone from an empty build folder, with ``--record`` given to ``signoff``. Before the third round started, the clone took commit 558813c's ECO change (removal of single-load rebuffer chains after each round's setup repair) as commit 4eb221e, with the same RTL, so the first two rounds ran the ECO of e81f891 and the third that of 558813c. Synthesis to the routed database took 2 h 45 min, the three ECO rounds 3 h 10 min.

.. image:: route_e81f891.png
   :width: 600

Result
------

The full ``signoff`` step of ``make signoff`` ended with SIGNOFF FAIL after 67 minutes, on the slack group alone::

    PASS  design, size, structure, equiv, crossings, placement, grid, antenna, parasitics, electrical, corners,
          power, lvs, macros, exceptions, constrained, clocks, sdc, drc, ir, routing, goals
    PASS  rtl          6 of 6 items passed
    OPEN  bench        17 of 19 items passed
    OPEN  coverage     1 of 2 items passed
    OPEN  mutants      0 of 1 items passed
    OPEN  gatesim      20 of 24 items passed
    FAIL  slack        35 of 36 items passed
    figures: synth_cells=1.8986e+05 cell_area_um2=2.2353e+06 wire_length_um=8.0171e+06 power_mw=74.309
             setup_slack_ns=-0.40245 hold_slack_ns=0.050835
    SIGNOFF FAIL homam_sqr (not signed off): 23 passed; failed: slack; open: bench, coverage, mutants, gatesim

The session ended before ``make signoff`` ran its own checks after ``signoff``. ``runs/signoff.csv`` keeps the figures of route-7b39524, since this run failed. The rtl check proves every register of this layout's netlist with no ``[[retimed]]`` list. ``signoff run --only slack`` on the same database, run beside it, gave the same slack figures.

Setup misses at the bit assigner's energy sum, from ``s8_samples`` to ``s9_energy``, at six endpoints::

    fail setup/func/slow_1p08V_125C: -0.40245 ns (at least 0), u_bit_assigner.s8_samples[1]$_DFF_P_/Q to u_bit_assigner.s9_energy[18]$_DFF_P_/D; 6 of 40791 endpoints miss, by 1.82 ns in all

The path holds no rebuffer chain any more. Its logic takes 7.24 ns from the launch register's output to the capture pin, and its launch clock arrives 2.293 ns after the edge through ``ctree_level1_1`` (297 fF, 0.389 ns) while its capture clock arrives at 1.712 ns, so 0.58 ns of the tree's skew falls against it. The clock-tree check passes at both corners, since that skew is within the limit of 0.6 ns; the path simply has no room for it.

The own checks were also run beside ``signoff`` on the final database and views, each with the command that ``make signoff`` gives it. All passed:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Figure
   * - clock tree, slow
     - nominal 2.014 ns (budget 2.10), skew 0.581 ns outside the groups (limit 0.6), latest sink 2.434 ns; ring group +0.266 to +0.377 ns, store group +0.295 to +0.336 ns against +0.30
   * - clock tree, fast
     - nominal 0.866 ns, skew 0.362 ns, latest sink 1.136 ns; ring group +0.108 to +0.229 ns, store group +0.164 to +0.189 ns against +0.15
   * - hold buffers
     - 1,121, 0.82% of the standard-cell area (limit 8%)
   * - reset assertion through the clear arcs
     - hold 1.914 ns slow, 0.610 ns fast
   * - scan flush
     - 8 chains, none failing
   * - four-state simulation, views, floorplan, feed points
     - pass

Stage figures
-------------

Slow corner for setup, fast corner for hold, as the flow's sessions print them::

    post_cts: 21 single-load rebuffer cells removed
    post_cts: slow setup wns -0.030 tns -0.0, hold wns 0.183 tns 0.0
    post_global_route: 13 single-load rebuffer cells removed
    post_global_route before: slow setup wns -0.701 tns -3.5, hold wns 0.147 tns 0.0
    post_global_route repaired: slow setup wns -0.611 tns -3.1, hold wns 0.147 tns 0.0
    eco before: slow setup wns -0.204 tns -1.2, hold wns 0.135 tns 0.0
    eco placed: slow setup wns 0.086 tns 0.0, hold wns -0.108 tns -0.6
    eco before: slow setup wns -0.388 tns -1.9, hold wns 0.135 tns 0.0
    eco placed: slow setup wns 0.065 tns 0.0, hold wns 0.135 tns 0.0
    eco before: slow setup wns -0.437 tns -2.1, hold wns 0.135 tns 0.0
    eco: 54 single-load rebuffer cells removed
    eco placed: slow setup wns 0.066 tns 0.0, hold wns 0.135 tns 0.0

The global route had no overflow. Each round's extraction read the energy sum 0.4 to 0.5 ns worse than the round before had estimated, first through ten ``sg13g2_buf_1`` in series that the first round's repair strung on it, and after the third round's removal of such chains through the logic and the clock skew above. The ECO estimates new and changed nets from Steiner trees and keeps the extraction for the rest, so the repair did not see that gap. Removing the global route's chains and repairing again took that stage from -0.701 to -0.611 ns.

Open
----

The energy sum needs about 0.45 ns more than it has. The fix belongs at the clock tree or in the RTL: the launch registers hang on a level of the tree that drives 297 fF, and the sum itself is 7.2 ns of logic in one stage. Neither was tried here. The RTL of main, with the takeover's grid condition and the amplitude ceiling, went through the same flow in run route-558813c up to detailed routing (runs/route_558813c.rst).
