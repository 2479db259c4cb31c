Placement of RTL d9b30bc
========================

The first placement of the six-slot netlist after the area rework, ``make place`` with four threads: Yosys 3 min, floorplan 1.5 min, global placement 11 min, resizing 1 min, detailed placement 2 min. The outline script derived a core of 2818.56 by 2014.74 um with a notch of 986.40 by 805.14 um from 52% utilisation. The long leg is over 990 um tall, so the ring strips are stacked in pairs.

.. image:: place_d9b30bc.png

Colours: correlators red, orange, yellow and brown (sectors 0 to 3), slot table green, bit assigner blue, allocator purple, corrector magenta, store cyan, output FIFO teal, registers olive, statistics lime, sample crossing navy, ring-buffer logic dark red, other cells grey, SRAMs dark grey.

Tool lines::

    [INFO GPL-1005] Routability final weighted congestion: 1.1110
    [INFO GPL-1014] Final placement area: 1994326.50 (+7.89%)
    Design area 2608399 um^2 46% utilization.

Timing at the slow corner after detailed placement, with placement parasitics and ideal clocks::

    u_store.u_sram.u_macro/A_DIN[14] (RM_IHPSG13_2P_512x32_c2_bm_bist)    8.83    9.74   -0.91 (VIOLATED)
    u_bit_assigner.s3_overlap[13]$_SDFF_PN0_/D (sg13g2_sdfrbpq_1)    7.73    8.60   -0.87 (VIOLATED)
    u_bit_assigner.s10_margin[12]$_DFF_P_/D (sg13g2_sdfrbpq_1)    7.71    8.26   -0.55 (VIOLATED)
    u_allocator.used[5]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)    7.72    7.65    0.07 (MET)
    u_ctl_core_reset_sync.stage[0]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)   15.94   17.31   -1.37 (VIOLATED)

Diagnosis and fixes:

* The store's write data is the slot table's copy select, taken combinationally into the SRAM's ``A_DIN`` with its long setup. A register stage in the store before ``A_DIN`` removes it.
* The bit assigner's overlap and margin stages hold more than one carry chain at the slow corner with placed wires.
* The grant-and-mark loop's worst endpoint starts at the ``clk_ctl`` duplicate-window register and runs through the start compares. It has 0.07 ns against the required 1.0 ns.
* Scan data pins are timed by the functional clocks where a chain passes from one domain to another. Those paths exist only in shift mode, and the flow constraints exclude them from the functional clocks.
* The placer's congestion estimate has 23% of tiles overflowed, and the picture shows each unit spread over a wide area with the slot table in two pieces. Global routing decides whether this holds.

Not run here: clock tree, routing, hold timing and the fast corner. The worst setup slack misses the placement bound of -0.42 ns (5% of the period), and the grant-and-mark loop misses its 1.0 ns.
