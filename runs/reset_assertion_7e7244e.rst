Reset assertion through the clear arcs on run route-7e7244e
===========================================================

Design review DR-06 asks whether the assertion of ``rst_ctl_n`` or ``rst_core_n`` reaches registers of the other
domain over paths that nothing times. Both resets are sampled by synchronisers of their own domain (``u_ctl_reset_sync``,
``u_ctl_core_reset_sync`` on ``clk_ctl``; ``u_core_reset_sync`` on ``clk_core``), so the assertion leaves a flop on a
clock edge. From there it runs through the reset tree to the ``RESET_B`` pins and through each cleared register's
``RESET_B`` to ``Q`` arc. Sign-off times the release at ``RESET_B`` (recovery and removal); its timer, like OpenSTA by
default, leaves the clear-to-output arcs out, so the assertion's onward paths are not timed.

``scripts/reset_arcs.tcl`` turns those arcs on (``sta::set_preset_clr_arcs_enabled``) and times, at one corner, every
path from one domain's reset synchronisers into the other domain's registers, setup and hold. It ran on route-7e7244e's
routed database before the ECO, with the ECO's extraction (capacitance x 1.12 slow, x 0.88 fast), in the functional
mode, one session per corner.

.. list-table::
   :header-rows: 1
   :widths: 26 12 12 50

   * - Direction
     - Slow (ns)
     - Fast (ns)
     - Worst endpoint (slow)
   * - ``clk_core`` reset into ``clk_ctl``, setup
     - -0.763
     - +4.813
     - ``u_regs.s_axil_rdata[14]``, through ``g_sector[2].u_correlator.accumulator[23]`` cleared
   * - ``clk_core`` reset into ``clk_ctl``, hold
     - +1.762
     - +0.655
     - ``u_regs.s_axil_rdata[20]``
   * - ``clk_ctl`` reset into ``clk_core``, setup
     - -2.510
     - +3.963
     - ``u_bit_assigner.s11_threshold[14]``, through the cleared detection registers
   * - ``clk_ctl`` reset into ``clk_core``, hold
     - +1.174
     - +0.391
     - ``u_core_reset_sync.stage``

The ``clk_core`` reset's tree is slow: from ``u_core_reset_sync`` to the farthest ``RESET_B`` pins it takes 4.4 ns at
the slow corner, through a chain of repair buffers, several of them ``sg13g2_buf_1``.

Reading of the two misses:

- ``u_regs.s_axil_rdata[14]`` loads only when the control port accepts a read. The port is blocked from the
  ``clk_ctl`` edge at which ``ctl_core_reset_n`` falls, and the core reset follows one ``clk_core`` cycle later, so the
  miss is on a load that the enable should hold off. The static check cannot see the enable; no testbench assertion
  shows it yet, so the path is not declared false.
- ``u_bit_assigner.s11_threshold[14]`` has no reset and is loaded every cycle from the detection registers that a
  control reset clears. A control reset alone, with the core running, can therefore give one cycle of the threshold
  pipeline a value between the old and the reset setting. This is an open finding against DR-06.

The check fails on this layout, so it fails in ``make signoff``. DR-06's timed gate-level run cannot be made with the
installed simulators: Verilator reads no SDF, and Icarus Verilog 13 prints "Timing checks are not supported" for
``$setup`` and ``$hold`` and evaluates neither.
