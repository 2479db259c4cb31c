Placement of RTL 44d236c
========================

The placement after the correlator, decoder and store reworks and the flow changes that followed the first placement: functional clocks no longer time scan links through lockup latches, tie cells are shared by up to eight neighbouring pins after global placement, and the stages rebuild on a change of their inputs' content. ``make place`` with four threads on a loaded machine, global placement 11 to 17 minutes.

The outline script derived a core of 2868.00 by 2048.76 um with a notch of 1003.68 by 820.26 um from 1.78 mm2 of cells with scan flops and 0.85 mm2 of macros at 52.0%.

.. image:: place_44d236c.png

Colours as in the record of the first placement.

Tool lines::

    outline: cells 1779801 um2, macros 847326 um2, core W 2868.00 H 2048.76, notch 1003.68 x 820.26, L core 5052565 um2, utilisation 52.0%
    [INFO GPL-1005] Routability final weighted congestion: 1.1431
    [INFO GPL-1014] Final placement area: 2110405.32 (+8.34%)

Loop slack from ``scripts/check_loops.tcl`` (slow corner, placement parasitics, scan flops, OCV and uncertainty):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Loop
     - After global placement
     - After detailed placement
   * - grant-and-mark
     - 1.079 ns
     - 1.076 ns
   * - syndrome trial
     - 6.50 ns
     - 6.46 ns

Worst setup paths of ``clk_core`` after detailed placement::

    u_store.write_data[29]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    7.74    8.63   -0.89 (VIOLATED)
    u_allocator.used[7]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)    7.73    8.47   -0.73 (VIOLATED)

.. list-table:: Before and after
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - RTL d9b30bc
     - RTL 44d236c
   * - ``clk_core`` WNS
     - -0.91 ns
     - -0.89 ns
   * - ``clk_core`` TNS
     - 
     - -35.5 ns, 120 endpoints
   * - grant-and-mark loop
     - 0.07 ns (from the ``clk_ctl`` register)
     - 1.08 ns
   * - placed cells
     - 101,263
     - 98,972
   * - tie cells
     - 9,756
     - 1,536
   * - scan flops
     - 18,083
     - 18,898

The register stage at the store's SRAM inputs moved its worst path back one cycle, into the copy select. That path starts at the store's ``copy_slot`` register, decodes it and drives the one-hot slot select through a tree of small buffers across the slot table to a 24-way word select, which the placer spreads over the long leg. The allocator's worst path enters the mark from a correlator's ``det_start`` register in the short leg, outside the loop. Both are fixed in the RTL by registering the slot select at each slot one cycle ahead of the copy and by an input register a sector in the allocator.

Not run here: clock tree, routing and hold timing. The worst setup slack still misses the bound of -0.42 ns at placement.
