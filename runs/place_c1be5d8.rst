Placement of RTL c1be5d8
========================

The placement after the fixes that the previous one called for: the slot table registers a one-hot copy select at each slot one cycle ahead of the copy, the allocator takes each sector's detection into an input register before grant-and-mark, and the bit assigner's window test uses one carry chain. ``make place`` with six threads from a clean export of commit c1be5d8: Yosys 3.5 min, floorplan 1.3 min, global placement 15.3 min, resizing 1.3 min, detailed placement 2 min. The correlator change of commit 4bca67b came later and is not in this netlist.

.. image:: place_c1be5d8.png

Tool lines::

    outline: cells 1816164 um2, macros 847326 um2, core W 2887.68 H 2063.88, notch 1010.88 x 824.04, L core 5126819 um2, utilisation 52.0%
    [INFO GPL-1005] Routability final weighted congestion: 1.1399
    [INFO GPL-1014] Final placement area: 2171882.90 (+9.22%)
    check_loops: grant_and_mark 354 registers, worst slack 1.709 ns from u_allocator.g_start[11].value[0]$_DFF_P_/Q to u_allocator.used[0]$_DFFE_PN0P_/D
    check_loops: syndrome_trial 24 registers, worst slack 6.551 ns from u_corrector.running[20]$_DFFE_PN0P_/Q to u_corrector.running[20]$_DFFE_PN0P_/D
    check_loops: PASS both loops at least 1.0 ns

Worst setup paths of ``clk_core`` after detailed placement (functional constraints, slow corner, placement parasitics, ideal clocks)::

    g_sector[2].u_correlator.weigh_high[17]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    7.69    8.44   -0.75 (VIOLATED)
    g_sector[3].u_correlator.edge_slots[1]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    7.73    8.28   -0.56 (VIOLATED)
    u_store.write_data[6]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    7.73    8.29   -0.56 (VIOLATED)
    u_allocator.used[19]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)    7.71    8.05   -0.34 (VIOLATED)

Recovery of the core reset::

    g_sector[0].u_ring.capture[0]$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)    7.47    9.09   -1.62 (VIOLATED)

.. list-table:: Before and after
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - RTL 44d236c
     - RTL c1be5d8
   * - ``clk_core`` WNS
     - -0.89 ns
     - -0.75 ns
   * - ``clk_core`` TNS
     - -35.5 ns, 120 endpoints
     - -33.8 ns, 96 endpoints
   * - store copy select
     - -0.89 ns
     - -0.56 ns
   * - into the mark from outside the loop
     - -0.73 ns
     - -0.34 ns
   * - grant-and-mark loop
     - 1.08 ns
     - 1.71 ns
   * - syndrome trial loop
     - 6.46 ns
     - 6.55 ns
   * - placed cells
     - 98,972
     - 101,880

The copy select and the allocator's input paths improved as intended, and both loops keep more than 1.0 ns. The worst path is now in the sector 2 correlator's weighing stage, whose registers the placer spread across the short leg, and the store's write data still takes a long wire from the slot table. The worst setup slack misses the bound of -0.42 ns by 0.33 ns. The recovery misses on the ring read-capture flops come from moving those flops to their SRAM pins after global placement without rebuffering the reset net that feeds them. Both are left for the next run: the correlator stage and the store's write path need another register or a placement region, and the capture move must be followed by repair of the reset net.
