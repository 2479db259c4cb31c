Run route-7b39524: the layout of the packed allocator arrays and the ECO's slew rule
===================================================================================

Commit 7b39524 carries the RTL of commit cac99dd (the allocator's register arrays packed, the upper duplicate-window mask read from the lower) and the ECO rule that sizes or buffers drivers over the slow corner's slew limit on the extracted wires. ``make signoff NUM_CORES=8`` ran it in a clean clone from an empty build folder, with ``--record`` given to ``signoff``, through synthesis, the two-round ECO, the views, ``signoff`` and every own check, in 4 h 15 min beside other runs. The sign-off configuration of that commit still listed the ``[[retimed]]`` register groups, which have since left it (run record The rtl check and the registers that synthesis merges).

.. image:: route_7b39524.png
   :width: 600

Result
------

``signoff`` ended with SIGNOFF OPEN: 24 groups passed and none failed, and bench, coverage, mutants and gate-level simulation stayed open on their pending rows (the workload and resolution runs)::

    PASS  electrical   19 of 19 items passed
    PASS  slack        36 of 36 items passed
    PASS  rtl          6 of 6 items passed
    SIGNOFF OPEN homam_sqr (not signed off): 24 passed; open: bench, coverage, mutants, gatesim

The own checks passed but one. The clock-tree check failed at the slow corner::

    insertion: 19035 sinks outside groups, nominal 2.118 ns, earliest 1.924 ns, latest 2.577 ns
    skew: 0.653 ns outside scheduled groups (limit 0.600)
    insertion: nominal 2.118 ns against the budget of 2.100 ns
    insertion: latest sink 2.577 ns at u_slot_table.g_slot[1].message[107]$_DFF_P_/CLK, 0 sinks over the limit of 2.700

At the fast corner it passed (skew 0.326 ns, latest sink 1.157 ns). Both scheduled groups lay within their windows at both corners.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - route-8faa5d0
     - route-7b39524
   * - setup, slow corner, functional mode
     - +0.057 ns
     - +0.065 ns
   * - hold, fast corner
     - +0.043 ns
     - +0.049 ns
   * - pins over the slew limit, slow corner
     - 2 (worst 2.637 ns against 2.507)
     - none
   * - clock-pin slew, typical corner
     - 121.8 ps
     - 121.0 ps
   * - ``clk_core`` nominal latency, slow (budget 2.10 ns)
     - 2.207 ns
     - 2.118 ns
   * - ``clk_core`` skew outside the groups, slow (limit 0.6 ns)
     - 0.665 ns
     - 0.653 ns
   * - ``clk_core`` latest sink, slow (limit 2.7 ns)
     - 2.710 ns (12 over)
     - 2.577 ns
   * - hold buffers
     -
     - 1,315 (0.97% of the standard-cell area)
   * - power on the sustained run
     - 72.8 mW
     - 73.6 mW
   * - static IR drop
     - 0.099% (1.18 mV)
     - 0.092% (1.10 mV)
   * - standard-cell area
     - 2.2201 mm2 (116,948 placed cells)
     - 2.2159 mm2 (116,912 placed cells)
   * - wire length
     - 7.761 m
     - 7.758 m

Setup at the slow corner read +0.036 ns after the clock tree's repair, -0.185 ns at global route after repair, -0.020 ns extracted before the ECO, +0.056 ns after its first round and +0.063 ns after its second. The first round sized 83 drivers within 10% of their capacitance or slew limit on the extracted wires and buffered one SRAM address pin, and no pin was left over the slew limit.

Cause of the clock-tree miss
----------------------------

The latest sinks are slot-table registers behind a level-3 buffer that the halving placed at the centre of its loads, 546 um from the trunk end but reached over 1,656 um through the level-4 buffer at the centre of its half, and the gate copies sat up to 93 um from their drive buffers. The levels above the gates now move onto the shortest paths from their drivers, and each gate copy sits beside its drive buffer (run record Trial: level buffers on the shortest paths and gates beside their drives, on the placement of 7b39524). On this run's placement that took the clock-tree check at global route from 2.176 to 2.035 ns nominal and from 0.612 to 0.422 ns of skew.

Not run
-------

The doc tables that ``make signoff`` writes were not copied into ``doc/``, because a later layout is judged after this one. The ``[[retimed]]`` list was in force for the rtl check, so its pass here rests on the random runs for the registers listed there.
