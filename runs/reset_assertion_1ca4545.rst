Reset assertion through the clear arcs on run route-1ca4545
===========================================================

``scripts/reset_arcs.tcl`` ran on the ECO's database of route-1ca4545 with its slow-corner SPEF, in ``make signoff``
and once more on its own. The slow corner fails in both directions and the fast corner passes (+3.996 and +4.466 ns
setup, +0.522 and +0.743 ns hold). The two worst paths at the slow corner:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Stage
     - ``clk_ctl`` reset into ``threshold[5]``
     - ``clk_core`` reset into ``s_axil_rdata[5]``
   * - launch
     - ``u_ctl_reset_sync.stage[1]`` Q at 3.269 ns
     - ``u_core_reset_sync.stage`` Q at 11.744 ns
   * - reset tree
     - ``sg13g2_nand2b_1`` 0.940 ns, five ``sg13g2_buf_1`` 2.107 ns
     - ``sg13g2_nor2_1`` 0.820 ns, ``sg13g2_inv_1`` 1.173 ns, six buffers 1.935 ns
   * - cleared register
     - a control register, ``RESET_B`` to Q 0.814 ns
     - ``u_store.write_address[5]``, ``RESET_B`` to Q 0.344 ns
   * - logic to D
     - 5.986 ns (threshold arithmetic of ``g_sector[2].u_correlator``)
     - 4.175 ns (read multiplexer, one hold buffer of 0.667 ns)
   * - capture
     - ``clk_core`` edge at 8.333 ns, required 10.063 ns
     - ``clk_ctl`` edge at 16.666 ns, required 18.569 ns
   * - slack
     - -3.053 ns
     - -1.632 ns

Two causes stand out. The reset trees were built by design-rule repair alone, because the flow's timer leaves the
clear arcs out, as sign-off's does. The clear pins' recovery checks pass with several nanoseconds to spare, so
single-drive gates of about 1 ns each stand at the trees' roots, and the far clear pins are reached 3.0 to 3.9 ns after
the synchroniser's output.

The first path fails even with an ideal tree. Its functional twin, from the same control register's clock pin through
the same 6 ns of logic, has about 0.4 ns of slack, estimated with the register clocked like the synchroniser (2.85 ns)
and a clock-to-output equal to its clear-to-output; it was not read from the timer. The reset path starts one synchroniser clock-to-output (0.417 ns)
later, and its clear arc takes as long as the clock arc. A well-buffered tree of about 1 ns would still leave the
path about 1 ns short. So the fix belongs in the design: the control registers that feed ``clk_core`` logic must
change on a ``clk_ctl`` edge when the control reset asserts, for example by taking that reset synchronously, so that
the assertion follows the timed functional paths. That change has not been made, and it needs a design-review entry
and the reset tests of the testbench.

The second path loads ``u_regs.s_axil_rdata`` only on an accepted read. The core copy of ``rst_core_n`` is taken from
the ``clk_ctl`` copy, so the control port is blocked before the core enters reset (specification, Clocks and resets).
The static check cannot see the enable, and no testbench assertion shows it, so the path has not been declared false.
Timing the assertion in the flow, with the clear arcs on, would also repair this tree.

Not run: a timed gate-level simulation, which the installed simulators cannot make (Icarus Verilog evaluates no
timing checks, and Verilator reads no SDF).
