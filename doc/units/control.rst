Control
=======

The control units are the AXI4-Lite slave with its register file, ``sqr_regs`` on ``clk_ctl``, and the event counters and sticky bits, ``sqr_stats`` on ``clk_core``. The register map is given in the Interface document, section Registers. ``clk_ctl`` is a synchronous divide-by-2 of ``clk_core``, so status is read straight from ``clk_core`` registers and control registers are used straight by ``clk_core`` logic, over timed single-cycle paths. The clock and reset cells used by every unit are specified at the end.

Register file
-------------

.. list-table::
   :header-rows: 1
   :widths: 28 8 64

   * - Port
     - Dir
     - Function
   * - ``clock``
     - in
     - ``clk_ctl``
   * - ``reset_n``
     - in
     - control reset, sampled in ``clk_ctl``
   * - ``core_reset_n``
     - in
     - core reset, sampled in ``clk_ctl``; the core follows it one ``clk_core`` cycle later
   * - ``s_axil_*``
     - 
     - AXI4-Lite slave, as at the block's ports
   * - ``ctrl_enable``, ``ctrl_deliver_failed``
     - out
     - ``CTRL`` bits 0 and 1
   * - ``det_ratio`` [7:0], ``det_min`` [18:0], ``flag_fraction`` [3:0], ``dup_window`` [3:0]
     - out
     - the registers of the same names
   * - ``clear_counters``, ``clear_sticky``, ``clear_round``
     - out
     - one ``clk_ctl`` cycle each after a write of 1 to ``CLEAR`` bits 0, 1 and 2
   * - ``counters``, ``sticky``, ``round_max``
     - in
     - from ``sqr_stats``
   * - ``timestamp`` [31:0]
     - in
     - the crossing's ``sample_index``, read as ``TIMESTAMP``
   * - ``noise_floor``, ``slot_open``, ``slot_shadow``, ``store_used`` [6:0], ``fifo_used`` [5:0]
     - in
     - status, read as ``NOISE[s]``, ``SLOT_OPEN``, ``SLOT_SHADOW`` and ``STATUS``

The parameters ``SLOTS`` and ``SLOTS_PER_SECTOR`` size the slot status and fill ``CONFIG``. ``SLOT_OPEN`` and ``SLOT_SHADOW`` show slots 0 to 31. Slots above 31, which exist only with more than eight slots a sector, are not visible.

Transfers
~~~~~~~~~

The ready outputs are registers, so a request is seen in one cycle and accepted in the next. A write waits until ``s_axil_awvalid`` and ``s_axil_wvalid`` are both high and then takes address and data at the same edge. One read and one write can be outstanding, and a new request is not taken while its response waits.

.. list-table:: Transfer timing, in ``clk_ctl`` cycles
   :header-rows: 1
   :widths: 10 45 45

   * - Cycle
     - Read
     - Write
   * - n
     - ``arvalid`` high, ``arready`` and ``rvalid`` low
     - ``awvalid`` and ``wvalid`` high, ready outputs and ``bvalid`` low
   * - n + 1
     - ``arready`` high; at the end of the cycle ``rdata`` and ``rresp`` are loaded
     - ``awready`` and ``wready`` high; at the end of the cycle the register is written
   * - n + 2
     - ``rvalid`` high until the cycle in which ``rready`` is high
     - ``bvalid`` high until the cycle in which ``bready`` is high; a ``CLEAR`` strobe is high for this cycle only

A ready output is high in cycle n + 1 only if ``core_reset_n`` is high in cycles n and n + 1. A ready output is therefore low in every cycle in which ``reset_n`` or ``core_reset_n`` is low, and in the first cycle after ``core_reset_n`` or ``reset_n`` rises. A request held through either reset is accepted at the end of the second cycle after the release, as if it had been raised in the first. ``rdata``, ``rresp`` and ``bresp`` hold their values until the next response. A response already waiting when ``core_reset_n`` falls is still delivered. The control reset clears every output, the control registers and any transfer in progress.

A read returns the register's value at the edge that accepts it. A read and a write accepted at the same edge therefore return the value before the write. A status register returns the ``clk_core`` register's value at that edge.

Addresses and responses
~~~~~~~~~~~~~~~~~~~~~~~

Address bits [11:2] select a register and bits [1:0] are ignored. Registers of the map are mapped, and every other address (0x018, 0x01C, 0x034 to 0x03C, 0x070 to 0x07C, 0x08C and 0x0A0 upwards) is unmapped.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Register
     - Read
     - Write
   * - RW
     - value, OKAY
     - every bit of a byte whose strobe is set is written, OKAY
   * - ``CLEAR`` (WO)
     - zero, OKAY
     - with ``wstrb[0]`` set, each of ``wdata[2:0]`` that is 1 raises its strobe, OKAY
   * - RO
     - value, OKAY
     - no effect, SLVERR
   * - unmapped
     - zero, SLVERR
     - no effect, SLVERR

OKAY is 2'b00 and SLVERR is 2'b10. Unused bits of every register read zero and are not stored. ``STATUS`` holds ``store_used`` in [6:0] and ``fifo_used`` in [21:16].

Statistics
----------

.. list-table::
   :header-rows: 1
   :widths: 28 8 64

   * - Port
     - Dir
     - Function
   * - ``clock``
     - in
     - ``clk_core``
   * - ``reset_n``
     - in
     - core reset
   * - ``events`` [11:0]
     - in
     - one bit per counter, one count per cycle in which it is high
   * - ``shadow_count`` [1:0]
     - in
     - the count of ``SHADOWS`` in this cycle, with ``events[3]`` high when it is not 0
   * - ``sticky_set`` [3:0]
     - in
     - one bit per sticky bit, sets it
   * - ``round_done``, ``round_cycles`` [15:0]
     - in
     - the length of a finished bit-assigner round
   * - ``clear_counters``, ``clear_sticky``, ``clear_round``
     - in
     - ``clk_ctl`` strobes from the register file
   * - ``counters`` [11:0][31:0], ``sticky`` [3:0], ``round_max`` [15:0]
     - out
     - registers, read by the register file

Each clear strobe passes an edge detector of two ``clk_core`` flops: one holds the strobe of the last cycle, and the other is set for one cycle when the strobe is high now and was low in the last cycle. A one-cycle ``clk_ctl`` strobe, which spans two ``clk_core`` cycles, therefore gives exactly one clear pulse. The pulse is high in the second ``clk_core`` cycle of the strobe, so the clear takes effect at the ``clk_ctl`` edge that ends the strobe. A read accepted at that edge or earlier returns the value before the clear.

.. list-table:: Update at each ``clk_core`` edge
   :header-rows: 1
   :widths: 20 40 40

   * - Register
     - Clear pulse high
     - Clear pulse low
   * - ``counters[n]``
     - 1 if ``events[n]`` is high, else 0; ``shadow_count`` for ``SHADOWS``
     - plus 1 if ``events[n]`` is high, plus ``shadow_count`` for ``SHADOWS``, wrapping at 2^32
   * - ``sticky[n]``
     - ``sticky_set[n]``
     - set if ``sticky_set[n]`` is high, else held
   * - ``round_max``
     - ``round_cycles`` if ``round_done`` is high, else 0
     - ``round_cycles`` if ``round_done`` is high and ``round_cycles`` is greater, else held

An event in the cycle of the clear pulse is counted after the clear, and events in consecutive cycles are each counted. The core reset clears every counter, sticky bit, ``round_max`` and both flops of each edge detector.

Clock and reset cells
---------------------

``sqr_clock_mux`` (ports ``functional_clock``, ``scan_clock``, ``test_mode``, ``clock``) is one ``sg13g2_mux2_2``, ``u_mux``, which passes ``scan_clock`` while ``test_mode`` is high and ``functional_clock`` otherwise. Keeping a single kit cell at the root of each tree gives the clock-tree script a fixed start point.

``sqr_clock_gate`` (ports ``clock``, ``enable``, ``test_enable``, ``gated_clock``) is one ``sg13g2_slgcp_1``, ``u_gate``, with ``GATE`` on ``enable`` and ``SCE`` on ``test_enable``. Its latch is open while ``clock`` is low, so ``gated_clock`` pulses in the cycle after an edge at which ``enable`` or ``test_enable`` was high.

``sqr_reset_sync`` (parameters ``STAGES`` and ``ASYNC_ASSERT``, ports ``clock``, ``reset_in_n``, ``test_mode``, ``reset_out_n``) has two forms. ``reset_out_n`` is the last stage ORed with ``test_mode``, so it is high whenever ``test_mode`` is high.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - ``ASYNC_ASSERT``
     - Stages
     - Behaviour
   * - 1
     - ``STAGES`` flops cleared asynchronously by ``reset_in_n``, the first with ``D`` tied high
     - asserts at once, releases at the ``STAGES``-th edge after ``reset_in_n`` rises
   * - 0
     - ``STAGES`` plain flops, ``reset_in_n`` into the first
     - asserts and releases at the ``STAGES``-th edge after ``reset_in_n`` changes
