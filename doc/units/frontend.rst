Front end
=========

The front end takes the four magnitude streams in on ``clk_adc``, carries each sample set into ``clk_core`` and keeps the last 2,048 samples of each sector in a ring buffer for the bit assigner. It consists of ``sqr_adc_capture``, ``sqr_sample_cdc`` and four ``sqr_ring_buffer`` instances, built on the wrappers ``sqr_sync`` and ``sqr_sram_1p512x64``. Every register has an asynchronous active-low reset pin, except the crossing's four data entries, which are read only after they have been written.

Sample capture
--------------

``sqr_adc_capture`` runs on ``clk_adc``. Each rising edge captures the four magnitudes that the previous rising edge launched, so the inputs have 55 ns of setup whatever the duty cycle.

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - Port
     - Dir
     - Function
   * - ``clock``
     - in
     - ``clk_adc``
   * - ``reset_n``
     - in
     - capture reset, asserted asynchronously, released on a clock edge
   * - ``adc_mag0`` .. ``adc_mag3`` [15:0]
     - in
     - magnitudes of sectors 0 to 3
   * - ``sample_valid``
     - out
     - high from the first edge after the reset ends
   * - ``sample_data`` [63:0]
     - out
     - ``{adc_mag3, adc_mag2, adc_mag1, adc_mag0}`` as captured at the last edge

In reset both outputs are zero. At every edge out of reset ``sample_data`` takes the inputs and ``sample_valid`` is set, so one new set is presented in every ``clk_adc`` cycle.

Sample crossing
---------------

``sqr_sample_cdc`` is a four-entry asynchronous FIFO of 64-bit sample sets. The write side runs on ``clk_adc`` and the read side on ``clk_core``. The entries are flops on the write side. The write pointer is a 2-bit Gray count, a register whose output goes straight to a two-stage ``sqr_sync`` in ``clk_core``, and an entry is read only after that synchronised pointer has passed it.

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - Port
     - Dir
     - Function
   * - ``write_clock``
     - in
     - ``clk_adc``
   * - ``write_reset_n``
     - in
     - write-side reset (sample-capture reset and the ``clk_adc`` copy of the core reset)
   * - ``write_valid``
     - in
     - a set is written at every edge at which it is high
   * - ``write_data`` [63:0]
     - in
     - the set
   * - ``read_clock``
     - in
     - ``clk_core``
   * - ``read_reset_n``
     - in
     - read-side reset (core reset and the ``clk_core`` copy of the sample-capture reset)
   * - ``index_reset_n``
     - in
     - reset of the set count (core reset)
   * - ``read_valid``
     - out
     - high for exactly one ``clk_core`` cycle for each set
   * - ``read_data`` [63:0]
     - out
     - the set, loaded one cycle before ``read_valid`` rises and held until the next set is loaded
   * - ``sample_index`` [31:0]
     - out
     - number of the set, from the cycle of ``read_valid`` until the next set

At each ``write_clock`` edge with ``write_valid`` high the set is stored in the entry that the write pointer selects, and the pointer advances. The write side never waits and has no full test. The read side takes each set at most 42 ns after its write edge, while an entry is written again only four ``clk_adc`` cycles (400 ns) later, so an unread entry is never overwritten. At most one set is waiting at any time.

A pop takes place at each ``clk_core`` edge at which the read pointer differs from the synchronised write pointer. At that edge ``read_data`` is loaded from the entry that the read pointer selects, the read pointer advances and a popped flag is set. At the next edge ``read_valid`` takes the popped flag, so it rises at the second edge after the synchroniser's output changes and stays high for one cycle. Sets leave in the order written, each exactly once.

``sample_index`` is 0 with the first set presented after ``index_reset_n`` is released and counts up by one with every later set, wrapping at 2^32. It is 0 in reset and holds between sets, so it always gives the number of the newest set.

.. list-table:: Crossing latency
   :header-rows: 1
   :widths: 50 50

   * - Step
     - Time
   * - write edge to the first ``clk_core`` edge, which samples the new pointer
     - 0 to 8.3 ns, one ``clk_core`` cycle more if that stage resolves to the old value
   * - second synchroniser stage, pop and ``read_valid``
     - three further ``clk_core`` edges; ``read_valid`` is high in the cycle after the fourth
   * - capture edge to ``read_valid``
     - one ``clk_adc`` cycle (the write edge) plus 25.0 to 41.7 ns, so 125.0 to 141.7 ns

Sets arrive every 11 to 13 ``clk_core`` cycles, 12 on average.

The two sides are reset separately. The write side, which holds the write pointer, is cleared by the sample-capture reset and by the core reset. The read side, which holds the read pointer, the popped flag and the synchroniser, is cleared by the core reset and by the ``clk_core`` copy of the sample-capture reset. ``read_valid``, ``read_data`` and the set count are cleared by the core reset alone, so a sample-capture reset stops the count and the next set after it continues from the last number.

The write side enters reset first and leaves it last for either reset, so on release both pointers start equal and no set is invented. A sample-capture reset clears the write pointer at once, and that change can reach the read side as a wrong pointer. The ``clk_core`` copy of the reset has two stages like the pointer's synchroniser, so it clears the popped flag no later than the edge after a pop decided on such a pointer, and ``read_valid`` never shows that pop. A set written before the reset is either presented and counted or lost and not counted, and never presented twice. After a core reset the read side can present up to three stale sets in the few ``clk_core`` cycles before the core copy of the reset arrives, and that reset then clears every consumer.

Ring buffer
-----------

``sqr_ring_buffer`` runs on ``clk_core``, one for each sector. It packs the sector's samples four to a 64-bit word into a 512 x 64 single-port SRAM, so the ring holds 2,048 samples, and returns a five-sample window on request.

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - Port
     - Dir
     - Function
   * - ``clock``
     - in
     - ``clk_core``
   * - ``reset_n``
     - in
     - core reset
   * - ``sample_valid``
     - in
     - a new sample, for one cycle
   * - ``sample`` [15:0]
     - in
     - the sector's magnitude
   * - ``sample_index`` [31:0]
     - in
     - the sample's number; bits [10:0] give its place in the ring
   * - ``read_valid``
     - in
     - a window request, for one cycle
   * - ``read_start`` [10:0]
     - in
     - ring index of the window's first sample
   * - ``window_valid``
     - out
     - high for one cycle, ``RING_LATENCY`` (5) cycles after ``read_valid``
   * - ``window`` [4:0][15:0]
     - out
     - ``window[k]`` is the sample of ring index ``(read_start + k) mod 2048``

A sample of index i is placed in lane ``i[1:0]`` (bits ``16 * lane + 15`` to ``16 * lane``) of word ``i[10:2]``. Lanes are collected in a 64-bit packing register. When the sample of lane 3 arrives the word is complete and a write of the packing register to word ``i[10:2]`` becomes pending from the next cycle. The write is done in the first cycle, from that one on, in which the port does no read, and a pending write waits at most two cycles. A word completes at least 44 cycles after the last one, so only one write is ever pending.

A request in cycle 0 reads word ``W = read_start[10:2]`` and word ``(W + 1) mod 512``. Each SRAM read is taken by a 64-bit capture register with no logic between ``A_DOUT`` and its ``D`` pins. It loads at every edge, and these 64 flops form the ``ring_capture`` clock group.

.. list-table:: Read schedule
   :header-rows: 1
   :widths: 10 30 30 30

   * - Cycle
     - SRAM port
     - Capture register
     - Window
   * - 0
     - request sampled at the end of the cycle
     -
     -
   * - 1
     - read ``W``
     -
     -
   * - 2
     - read ``W + 1``
     -
     -
   * - 3
     - free for a write
     - word ``W``
     - ``window[k]`` for ``read_start[1:0] + k < 4`` loaded at the end of the cycle
   * - 4
     - free for a write
     - word ``W + 1``
     - the other elements loaded at the end of the cycle
   * - 5
     -
     -
     - ``window_valid`` high

``window`` is loaded only in cycles 3 and 4 of a request and holds otherwise, so it keeps the last window until the next request. After reset ``window_valid`` is low and every other register is zero. The SRAM contents are not reset, and a window over words never written since power-up returns whatever the SRAM holds.

The requester must keep three rules, which the bit assigner's lag guarantees. Requests are at least four cycles apart, so reads take at most two of any four cycles. Both words read must be complete and written, which holds when ``read_start + 8`` is no later than the newest sample index at the request. ``read_start`` must be no earlier than the newest sample index minus 2,044, so that neither word is the one being filled. Indices are compared modulo 2,048.

Wrappers
--------

``sqr_sync`` (parameters ``WIDTH`` = 1 and ``STAGES`` = 2, ports ``clock``, ``reset_n``, ``data_in``, ``data_out``) is a chain of ``STAGES`` plain flops per bit with an asynchronous reset to zero. Each stage feeds only the next one, and ``data_out`` is the last stage.

``sqr_sram_1p512x64`` (ports ``clock``, ``enable``, ``write``, ``address`` [8:0], ``write_data`` [63:0], ``read_data`` [63:0]) holds one RM_IHPSG13_1P_512x64_c2_bm_bist as ``u_macro``. ``A_MEN`` is ``enable``, ``A_WEN`` is ``write``, ``A_REN`` is ``enable`` and not ``write``, every bit of ``A_BM`` is set, ``A_DLY`` is tied high and every BIST input is inactive. ``read_data`` is ``A_DOUT`` unchanged. A read at one edge presents its word after that edge, to be captured at the next one, and ``A_DOUT`` holds until the next read.
