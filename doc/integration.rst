Integration Notes
=================

Homam-SQR is delivered as one hard block for the receiver chip. These notes give what the chip needs from the block and what the block assumes of the chip. Ports, registers and reset rules are in the Interface document.

Views
-----

The hand-off views are written from the final database.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Content
   * - GDS
     - the block's layout, Metal1 to TopMetal1, with the SRAM macros merged
   * - LEF
     - abstract of the bounding rectangle; the notch is an obstruction on every layer, so the chip may place the front end there
   * - Liberty
     - timing model at the slow, typical and fast corners, each written in a session with that corner alone
   * - netlist
     - the final Verilog netlist, scan chains included
   * - SPEF
     - parasitics extracted from the final layout at each corner
   * - SDC
     - the constraints of the ``func`` and ``shift`` modes, as used for sign-off

Outline and pins
----------------

The block is an L: a rectangle less a notch at its north-east corner, which takes 35% of the width and 40% of the height. Its size follows from the netlist at 52% starting utilisation and is given in the run records. The sample inputs, ``clk_adc`` and ``rst_adc_n`` sit on the notch's two inner edges, so the front end placed in the notch reaches them directly: sectors 0 and 1 on the vertical edge, sectors 2 and 3 on the horizontal edge, the clock and reset at the inner corner. Both AXI ports sit on the south edge, the control port in the middle and the stream port toward the east, with ``clk_sys`` and ``rst_sys_n`` beside it. ``clk_core``, ``clk_ctl``, ``rst_core_n`` and ``rst_ctl_n`` enter on the south edge below the L's centroid. The scan ports sit on the north edge of the short leg. Signal pins are on Metal2 to Metal5.

Clocks
------

``clk_ctl`` must be the divide-by-2 of ``clk_core``, with its rising edges on every other rising edge of ``clk_core``. The block's constraints give ``clk_ctl`` a source latency window for the divider's clock-to-output: 0.34 to 0.42 ns at the slow corner and 0.16 to 0.19 ns at the fast corner. A divider outside these windows needs the hold paths between the two clocks timed again. Inside the block the ``clk_ctl`` tree is matched to the nominal ``clk_core`` latency with buffers. ``clk_adc`` is forwarded with the samples and is asynchronous to the other clocks, as is ``clk_sys``.

Port timing
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Ports
     - Clock
     - Budget outside the block
   * - ``adc_mag*``
     - ``clk_adc``
     - valid 45 ns after the rising edge at the pin at the latest, held to the next rising edge; captured on the next rising edge
   * - ``s_axil_*``
     - ``clk_ctl``
     - 7.5 ns input and output delay
   * - ``m_axis_*``
     - ``clk_sys``
     - 5.0 ns input and output delay
   * - ``scan_*``
     - ``scan_clk``
     - 10 ns input and output delay in shift mode

Ports are timed with a ``sg13g2_buf_4`` driver and a 10 fF load. Reset ports are asynchronous and need no timing outside the block beyond their least lengths.

Power
-----

The block's supplies, ``VDD`` and ``VSS`` at 1.2 V nominal, are the vertical TopMetal1 straps, 2.2 um wide at a pitch of 75.6 um. The chip feeds them from horizontal TopMetal2 straps at a pitch of 200 um for each net, with the first ``VDD`` strap 50 um and the first ``VSS`` strap 150 um above the block's lower edge. The block's static IR drop of at most 2.5% of the supply on each rail is judged with the supply applied where those straps cross the TopMetal1 straps of the same net. ``scripts/power_sources.tcl`` writes these crossings from the floorplan into the sign-off configuration, and ``make signoff`` stops when the committed list no longer matches the floorplan. The chip's own grid drop comes on top of the block's, so the chip's IR budget must leave the block its 2.5%. The notch carries no block grid.

Test
----

In shift mode the chip holds ``test_mode`` and ``scan_en`` high and clocks ``scan_clk`` at up to 25 MHz. Eight chains of about equal length run from ``scan_in[n]`` to ``scan_out[n]``. In functional mode ``test_mode``, ``scan_en`` and ``scan_in`` must be held low.
