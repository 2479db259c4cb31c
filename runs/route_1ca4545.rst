Fourth routed pass, the current RTL
===================================

The current RTL (``rtl/`` unchanged since commit 2a04654: the correlator's floor rule and the store's copy register
included) was taken to GDS, through the ECO and into ``make signoff NUM_CORES=12`` on branch ``run-fdb9033`` of the
repository, in a checkout of its own with its build folder outside it. Flow settings changed while the run was under
way, each time before the stage that reads them, so the stages ran with these commits:

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Stages
     - Commit
     - Notes
   * - synthesis to detailed placement
     - fdb9033
     - no input of these stages changed up to the commits below
   * - clock tree
     - 1a4246e
     - trunk at 800 um, registers on inner tree nets moved to leaves, at most four flops a scheduled delay cell; two
       earlier starts were stopped, the second because it moved 817 registers off leaves that held a dummy load
   * - global and detailed route, GDS
     - 1ca4545
     - Metal5 keeps 10% of its tracks for detailed routing; the first global route, with 15%, ended with 3 cells one
       track over after 30 extra passes and was stopped
   * - ECO
     - 98778af
     - changed nets made anew inside the incremental global route, delay-cell kinds chosen again on the extracted
       wires, repair with 10% slew and capacitance margin
   * - views and ``make signoff``
     - 1ca4545 (Makefile), branch head (scripts)
     - the reset-assertion check of commit bb86c23 came after the start of ``make signoff`` and was run by hand

A clean checkout of the branch head rebuilds the clock tree, since its hash now covers ``skew_plan.tcl``, which holds
the same plan and steps that ``skew_schedule.tcl`` held at 1a4246e.

.. image:: route_1ca4545.png

The colours are those of the README's legend.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Stage
     - Wall time
     - Notes
   * - synthesis to detailed placement
     - 21 min
     - Yosys 3.1 min, global placement 13.3 min; 103,631 cells at global placement, 52.3% of the fixed L core
   * - clock tree
     - 16.3 min
     - trunk of 3 buffers over 1,215 um; 105 registers on inner tree nets, 83 moved to leaves; 17 wide nets split;
       ring capture 256 flops on 71 leaves through 90 delay cells, store capture 32 on 8 through 12; mean
       ``clk_core`` latency 2.638 ns slow (placement parasitics, 2.758 ns on route-7e7244e); 1,118 hold buffers;
       setup +0.043 ns, hold +0.109 slow, +0.034 fast after repair
   * - global route
     - 19.5 min
     - no overflow after 7 extra passes; repair left setup at -0.248 ns with its 0.05 ns margin on 5 endpoints
       (``u_bit_assigner.s9_energy``), 203 hold buffers
   * - detailed route
     - 142 min
     - first pass 73 min to 0 violations, then three rounds of antenna repair and routing (28, 5 and 2 antenna
       nets) to 0 violations and 0 antenna violations; 12 threads
   * - fill, report, GDS
     - 16 min
     -
