Run route-da959d3: the layout of the allocator's grant-cycle compares, the raw-only empty-bit count and the all-zero rule
======================================================================================================================

Commit da959d3 carries the RTL changes listed for it in runs/rtl_changes_after_freeze.rst: the adjacent-sector start compares made in the grant cycle, empty bits counted on raw energy alone, and the corrector's zero step. Its flow adds one change, the ECO's split of registers stranded over the typical clock-pin slew limit into parts of at most 200 um. ``make signoff NUM_CORES=12`` ran it in a clean clone from an empty build folder, with ``--record`` given to ``signoff``, from synthesis through the two-round ECO, the views, ``signoff`` and every own check, in 3 h 24 min. The target ended with `make signoff: 3 failed`: `signoff`, the four-state simulation and the clock-tree check at the slow corner.

.. image:: route_da959d3.png
   :width: 600

Result
------

``signoff`` ended with SIGNOFF FAIL: 21 groups passed, and rtl, slack and clocks failed::

    fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row ...: remove the row
    fail pending/slew/func/typ_1p20V_25C: nothing fails under the pending row ...: remove the row
    fail registers: 1542 of 19698 registers' next states differ from the RTL: u_allocator.carrier[1][0], ...
    fail macros: 28 of 1756 macro inputs differ from the RTL: u_store.u_sram.u_macro/A_ADDR[8], ...

Setup and typical clock-pin slew passed, and failed only because their rows from route-76ab31d still stood in the pending list. The figures:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - route-76ab31d
     - route-da959d3
   * - setup, slow corner, functional mode
     - -0.434 ns
     - +0.056 ns
   * - hold, fast corner
     - +0.035 ns
     - +0.011 ns
   * - clock-pin slew, typical corner
     - 177.1 ps
     - 127.6 ps
   * - power on the sustained run
     - 71.9 mW
     - 74.5 mW
   * - static IR drop
     - not recorded here
     - 0.088% (1.05 mV)
   * - standard-cell area
     - 2.2189 mm2
     - 2.2272 mm2 (117,188 placed cells)
   * - wire length
     - 7.746 m
     - 7.933 m

DRC, LVS, antenna, routing (0 router violations), equivalence of the final and synthesised netlists, crossings, grid, parasitics, the electrical limits, IR drop, power, the constraint checks and the goals (round 36 cycles, retirement 54) passed. Bench, coverage, mutants and gate-level simulation stay open on their pending rows. The record group wrote its 15 figures to runs/signoff.csv and compared none.

The setup slack rose through the stages: +0.046 ns after the clock tree's repair, -1.546 ns after global routing and +0.053 ns after its repair, -0.222 ns extracted before the ECO, +0.084 ns after its first round's repair, -0.035 ns extracted before the second round and +0.120 ns after it. The allocator's p1 stage no longer appears among the worst paths. The ECO's clock-slew rule found no register over the limit on its estimate, and sign-off read 127.6 ps at most.

The rtl group
-------------

The check pairs the final netlist's registers with the RTL's by name and proves or simulates their next states. In this RTL ``p1_beside``, an unpacked array of two 24-bit lanes, was loaded by one whole-array assignment, which synthesis flattened into 48 flops named ``p1_beside[0]`` to ``p1_beside[47]``. The check lists all 48 as unmatched, so their start states are not shared between the two designs, and its random runs then see different next states in the carriers that read them (``carrier[1]``, ``carrier[2]``) and in the registers and SRAM addresses behind them. The netlists themselves behave as the RTL does: gate-level simulation of the synthesised and the final netlist, from three random starts and from all ones, writes the same failing checks and counters as RTL simulation in the resolution run (15 of 2,216 checks, cases 3a to 3d), and every other run but the workload run passes. Commit 1d477f6 loads ``p1_beside`` a lane at a time, as the other register arrays are loaded, which Icarus Verilog also needed. No layout of that text has been judged by the rtl check yet.

Own checks
----------

The four-state simulation failed, because Icarus Verilog could not build this RTL (a use before declaration in the corrector and the whole-array assignment above); on commit 1d477f6, whose corrector and allocator Yosys proves equivalent to this run's, it passes (408 ``clk_ctl`` cycles). The clock-tree check failed at the slow corner on the nominal latency alone::

    insertion: 19035 sinks outside groups, nominal 2.106 ns, earliest 1.922 ns, latest 2.512 ns
    skew: 0.590 ns outside scheduled groups (limit 0.600)
    insertion: nominal 2.106 ns against the budget of 2.100 ns
    group ring_capture: 256 sinks, offset mean +0.326 ns, from +0.204 to +0.406 ns, plan +0.300 ns
    group store_capture: 32 sinks, offset mean +0.317 ns, from +0.257 to +0.377 ns, plan +0.300 ns

At the fast corner it passed (skew 0.353 ns). The scan flush (8 chains), the hold share, reset assertion at both corners, the floorplan, the view check and the power breakdown passed.

Not run
-------

The ``make ci-place`` loop check of this RTL read the grant-and-mark loop at -0.805 ns against its floor of 1.0 ns; the layout met setup after repair, and the change that restores the floor (merged at commit 3c08907) is not in this layout.
