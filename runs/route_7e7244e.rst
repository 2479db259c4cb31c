Third routed pass, sign-off's wires in the flow
===============================================

The frozen RTL with the corrections of runs/rtl_changes_after_freeze.rst up to the counters' carry split (``rtl/`` of commit b09dc9f, unchanged up to c34c79d, without the correlator's floor rule and the copy register that came later) was taken to GDS by ``make final NUM_CORES=12`` on branch ``run-7e7244e`` of the repository, in a checkout of its own. The flow settings changed three times while the run was under way, each time before the stage that reads them, so the stages ran with these commits:

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Stages
     - Commit
     - Notes
   * - synthesis to detailed placement
     - c34c79d
     - the platform's wire resistance, and the flow SDC's ``scan_clk`` input delays
   * - clock tree to GDS
     - 7e7244e
     - wire resistance and capacitance fitted to sign-off's extraction; the clock tree was restarted twice, once for each wire change, and a third time after the re-read of the SDC in the tree hook stopped on the sample inputs' ``scan_clk`` input delay
   * - ECO, views and sign-off
     - branch head
     - the views, view check, skew table and clock-tree check of commits 9da6fb6 and b77b129

The clock tree and later stages were started with ``make -o`` on the synthesis database, so that the SDC commit did not rebuild the stages before the tree; a clean checkout of 7e7244e would place with the corrected SDC, which differs from this run's placement only in the sample inputs' ``scan_clk`` budgets.

.. image:: route_7e7244e.png

The colours are those of the README's legend.

Changes against run route-2ab6585
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Change
     - Cause
   * - outline fixed at the RTL freeze's figures
     - the outline followed each netlist; the specification now holds it
   * - wire resistance 0.44 ohm/um on Metal2 to Metal5 and 20 ohm a cut; capacitance fitted to the extraction (Metal5 0.172 fF/um against 0.086)
     - the flow read a 1.5 mm clock net at 2.68 kohm against 1.36 kohm extracted, which hid 0.36 ns of hold shortfall at the ring SRAM write inputs, and halved the slew of long Metal5 nets
   * - ``CTS_BUF_DISTANCE`` 400 um, root buffers over a fanout of 8 cloned after the tree
     - a buffer every 200 um added about 0.67 ns of latency and left seven roots at fanouts of 16 to 32
   * - functional outputs also timed on ``scan_clk`` in the flow SDC
     - shift-mode output hold -0.244 ns on 34 stream outputs

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Stage
     - Wall time
     - Notes
   * - synthesis to detailed placement
     - 33 min
     - Yosys 4.1 min, global placement 23 min; 104,011 cells at global placement, 52.0% of the fixed L core
   * - clock tree
     - 19 min
     - 273 clock gates and 194 clones, trunk of 5 ``sg13g2_buf_16``; 14 root buffers with 16 loads cloned once each; 1,022 hold buffers (1,723 in run route-2ab6585); after repair setup +0.050 ns slow, hold +0.166 ns slow and +0.024 ns fast in the flow's estimate
   * - global route
     - 30 min
     - no overflow; repair took setup from -0.867 ns (``u_store.write_data[17]``, the copy path) to -0.071 ns on 3 bit-assigner endpoints, and hold to +0.051 ns with 85 hold buffers
   * - detailed route
     - 120 min
     - 34,524, 8,660, 7,017, 373, 46, 33, 30, 29, 29 and 0 violations with twelve threads; antenna rounds of 30 and 1 violations (34 diodes), each routed to 0
   * - final report, GDS
     - 17 min
     -
   * - ECO (``make eco``)
     - see below
     - repair against the extraction, incremental global and detailed routing, antenna round

ECO
---

The ECO stage extracts the routed layout as sign-off does, with its capacitance spread, and repairs against it. Its session reads both modes' budgets at once (the flow SDC), so its figures are close to but not sign-off's::

    eco before:   slow setup wns 0.056 tns 0.0, hold wns 0.046 tns 0.0
    eco before:   fast setup wns 3.531 tns 0.0, hold wns -0.011 tns -0.0
    repair_design: 27 slew, 40 fanout and 5 capacitance violations repaired
    repair_timing: 94 setup endpoints to +0.103 ns, 115 hold endpoints with 140 hold buffers
    eco placed:   slow setup wns 0.160, hold wns 0.139; fast hold wns 0.039
    eco: 458 routed nets changed; detailed route 3,003, 1,991, 1,962 ... 2, 0 violations; one antenna round (5 violations)

The flow's estimate now follows sign-off's extraction: before the ECO the routed design read +0.056 ns of setup at the slow corner, against -0.173 ns in run route-2ab6585, whose flow had read +0.25 ns more than sign-off on the worst paths.

Own checks on the routed database before the ECO
------------------------------------------------

Run on ``base/6_final.odb`` with the corrected clock-tree check, which now reads extracted parasitics (``scripts/check_clock_tree.tcl`` had read its latencies without any until commit 9da6fb6, so the figures of earlier records were low: run route-2ab6585 reads a nominal 3.31 ns, not 2.67 ns)::

    clock_tree slow   FAIL  nominal 2.874 ns, earliest 2.646, latest 3.173 outside groups; latest sink 3.468 ns
                            (18,422 of 18,698 sinks over 2.7 ns); skew 0.527 ns (limit 0.6)
                            ring_capture +0.257 to +0.593 ns (plan +0.30), store_capture +0.245 to +0.397 ns
    clock_tree fast   FAIL  nominal 1.277 ns, latest sink 1.609 ns; skew 0.332 ns
                            ring_capture +0.108 to +0.332 ns (plan +0.15), store_capture +0.110 to +0.178 ns
    hold_share        PASS  1,107 hold buffers, 18,077 um2 of 2,215,578 um2, 0.82% (limit 8%)

The clock tree is 0.44 ns shorter than run route-2ab6585's, read the same way, but its nominal latency is still 0.77 ns over the specification's budget of 2.10 ns. On run route-2ab6585 the launch path to a ring packer's register shows where it goes: 0.19 ns to the root multiplexer, 0.63 ns along the trunk, 0.47 ns in five ``delaybuf`` cells that the tree builder put at the root of the register tree to balance it against the gated branches, and about 0.1 ns a level in the branches below. The gated trees behind the clock gates and their clones set the latency, and the register tree is delayed to match them. The ring capture group lands late because its delay cells are chosen from the flow's estimate at the tree step, while its launching SRAM clock pins sit on leaves that arrive up to 0.29 ns after nominal.

Sign-off
--------

Two sign-off runs were made by hand on branch ``run-7e7244e``, at the same time, to land within the session: the whole ``signoff run`` on the routed database before the ECO (``-D variant=base -j 8``), and the checks that the ECO changes on its database (``-D variant=base_eco --only parasitics,corners,slack,electrical,clocks,sdc,constrained,exceptions -j 4``). The pending list of that branch was the one written for run route-2ab6585, so several misses show as open under rows with older figures, and two rows that no longer match anything fail the slack check.

.. list-table:: Before the ECO (variant ``base``)
   :header-rows: 1
   :widths: 16 12 72

   * - Check
     - Result
     - Figures and cause
   * - design, size, structure, equiv, crossings, placement, grid, antenna, parasitics, macros, corners, sdc
     - PASS
     - 86,650 cells as sign-off counts them, against 206,000; antennas clean
   * - bench, coverage, mutants, power, ir
     - OPEN
     - the workload run fails (19 of 24 slots open on this RTL), so coverage, mutants, power and IR drop have no run to read
   * - gatesim
     - OPEN
     - 18 of 20 items pass; only the workload run fails, on the synthesised and the final netlist alike
   * - slack
     - FAIL
     - setup passes in both modes at every corner (-0.173 ns on run route-2ab6585), and so does shift output hold (-0.244 ns); hold misses by 0.0076 ns at the fast corner on 3 endpoints from ``adc_mag3[4]`` into ``u_capture`` and by 0.011 ns in shift mode inside ``u_sample_cdc``; the setup and output-hold pending rows fail because nothing fails under them
   * - electrical
     - OPEN
     - 76 pins over the slow-corner slew limit (worst 3.41 ns on ``_193243_/B2``, a bit-assigner window multiplexer routed round the ring SRAMs) and 5 over capacitance (worst 325 fF); no fanout miss
   * - clocks
     - OPEN
     - clock slew over 150 ps on 10 pins at the typical corner (worst 360 ps at ``g_sector[2].u_correlator.edge_sum[18]``)
   * - rtl, routing, lvs
     - PASS
     - LVS with the SRAMs as the kit's black boxes; the router's checker skips some enclosure rules of the LEF
   * - drc
     - PASS
     - with the kit's extra rule set, the run was stopped after 1 h 38 min with three of its rule-deck parts ended and no marker. Run again without the extra rules (``decks.extra_rules = false``, as a release run of this size takes them; commit 0b316f5) with ``signoff run --only drc -j 3``: the main rules, front end, back end and wells, ended with no marker in 3,167 s (53 min); the kit's SRAMs are black boxes and density was not checked

.. list-table:: After the ECO (variant ``base_eco``, part run)
   :header-rows: 1
   :widths: 16 12 72

   * - Check
     - Result
     - Figures and cause
   * - slack
     - FAIL
     - every setup, hold and output-hold item passes in both modes; the four slack pending rows fail because nothing fails under them
   * - parasitics
     - FAIL
     - 189 of 110,302 loaded nets without parasitics at every corner: the nets of hold buffers that the ECO's repair added were never routed, while the router reported no violation. The ECO's timing figures therefore do not count
   * - electrical
     - OPEN
     - 8 store SRAM ``A_DIN`` pins over their 0.595 ns slew limit (worst 0.714 ns) and 4 over capacitance (worst 325 fF)
   * - corners
     - PASS
     -

The ECO's opens come from its incremental global route, which routes the nets that it is told have changed, and which did not route nets created by repair before it started. ``flow/scripts/eco.tcl`` now stops on any net with a load and no wire (commit f4e8407), which reads 189 on this database and 0 on the one before the ECO. The routing of new nets is still to be fixed.

Own checks on the ECO's database::

    scan_flush        PASS  8 chains of 2,402 to 2,404 flops, 4 lockup latches
    clock_tree slow   FAIL  nominal 2.875 ns, latest sink 3.469 ns (18,426 sinks over 2.7 ns); skew 0.528 ns
                            ring_capture +0.258 to +0.594 ns, store_capture +0.245 to +0.397 ns (plan +0.30)
    clock_tree fast   FAIL  nominal 1.277 ns, latest sink 1.609 ns; skew 0.339 ns
                            ring_capture +0.108 to +0.332 ns (plan +0.15)
    hold_share        PASS  1,247 hold buffers, 0.92% of the standard-cell area

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off unless named)
     - route-2ab6585
     - route-7e7244e, before the ECO
   * - setup, slow corner
     - -0.173 ns
     - met
   * - hold, fast corner, functional mode
     - -0.064 ns (ring SRAM ``A_DIN``)
     - -0.0076 ns (3 sample-input endpoints)
   * - shift output hold
     - -0.244 ns
     - met
   * - pins over the slew limit, over capacitance, over fanout
     - 204, 14, 7
     - 76, 5, 0
   * - clock pins over 150 ps (typical)
     - 10
     - 10
   * - ``clk_core`` nominal latency, slow (own check with parasitics)
     - 3.31 ns
     - 2.87 ns
   * - hold buffers, share of standard-cell area
     - 1,926, 1.40%
     - 1,107, 0.82%
   * - detailed routing
     - 144 min
     - 120 min

Not run
-------

The hand-off views were built from the ECO's database by ``make views``, and the view check passed in all four sessions (slow and fast corner, functional and shift mode), as did the skew table, which the Skew Schedule document now holds. DRC passed on the routed database before the ECO, without the kit's extra rule set, in 53 minutes with three threads. No whole ``make signoff`` ran on this layout, so it has no single verdict. The RTL of this run is that before the floor rule and the copy register, so a layout of the current RTL needs a run of its own.
