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

Not run
-------

This record was written while the ECO's antenna round was still routing. The sign-off run, the hand-off views, the view check and the skew table of this layout had not been made then, so the run has no verdict here. The RTL of this run is that before the floor rule and the copy register, so a layout of the current RTL needs a run of its own.
