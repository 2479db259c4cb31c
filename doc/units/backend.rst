Store, Corrector and Output FIFO
================================

The back end takes each released message from the slot table, keeps it in a store buffer, checks and repairs its CRC, and sends it to the host as an eight-word record. Three units make it up. The store (``sqr_store``) holds 64 message buffers in a 512x32 two-port SRAM. The corrector (``sqr_corrector``) reads one buffer at a time, searches the low-confidence bits for a zero syndrome and builds the record. The output FIFO (``sqr_out_fifo``) holds 32 records in a 256x32 two-port SRAM and carries them from ``clk_core`` to ``clk_sys``, where they leave on AXI4-Stream. Store and corrector run on ``clk_core``. All cycle counts below are ``clk_core`` cycles unless they name ``clk_sys``.

Message bits are numbered in the order of transmission. Bit 0 is the first bit after the preamble and is also the first format bit. Within a 32-bit word, message bit ``p`` lies in word ``p / 32`` at bit ``31 - p mod 32``, so the first transmitted bit is the most significant.

Store
-----

The store is a ring of 64 buffers of eight words. Buffer ``b`` occupies SRAM addresses ``8b`` to ``8b + 7``, and word ``i`` of the buffer is at ``8b + i``. A write pointer, a filled pointer and a read pointer, each seven bits with a wrap bit, walk the ring in order. The write pointer passes a buffer when its copy has fetched the eighth word, and the filled pointer follows two cycles later, when that word is in the SRAM. The number of buffers in use (``store_used``) is the filled pointer less the read pointer, from 0 to 64. A buffer belongs to the copy until its eighth word is written and then passes to the corrector, so port A and port B never meet on one address.

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - Port
     - Dir
     - Function
   * - ``release_pending`` [SLOTS-1:0]
     - in
     - a bit for each slot whose message waits to be copied
   * - ``copy_start``
     - out
     - one-cycle pulse two cycles before word 0 of a copy
   * - ``copy_active``
     - out
     - a buffer word is taken into the write register in this cycle
   * - ``copy_slot`` [SLOT_W-1:0]
     - out
     - slot being copied or dropped; valid with ``copy_start``, ``copy_active``, ``copy_done`` and ``copy_drop``
   * - ``copy_word_index`` [2:0]
     - out
     - buffer word taken in this cycle
   * - ``copy_word`` [31:0]
     - in
     - the word, from the slot table in the same cycle
   * - ``copy_done``
     - out
     - one-cycle pulse with the eighth word
   * - ``copy_drop``
     - out
     - one-cycle pulse when a message is dropped because every buffer is in use
   * - ``store_ready``
     - out
     - at least one whole buffer is waiting for the corrector
   * - ``store_read``, ``store_word_index`` [2:0]
     - in
     - read word ``store_word_index`` of the head buffer
   * - ``store_data_valid``, ``store_data`` [31:0]
     - out
     - the word read two cycles earlier
   * - ``store_release``
     - in
     - frees the head buffer
   * - ``store_used`` [6:0]
     - out
     - buffers in use, 0 to 64
   * - ``ev_released``
     - out
     - one pulse for every message taken, copied or dropped
   * - ``ev_store_drop``
     - out
     - one pulse for every message dropped

Release queue
~~~~~~~~~~~~~

The store takes messages in the order in which their ``release_pending`` bits rose. A queue of slot numbers, as deep as there are slots, keeps that order. In every cycle the lowest slot whose bit is set and not yet queued is queued. A slot is marked queued until its ``release_pending`` bit falls, so the slot table may clear the bit at any time after ``copy_done`` or ``copy_drop`` and before the slot is released again. A bit that rises in cycle ``t`` is at the head of an empty queue in cycle ``t + 1``.

Copy
~~~~

When no copy is running and the queue is not empty, the store takes the head of the queue at the end of the cycle. It takes the next one in the cycle of ``copy_done`` or ``copy_drop``, so a stream of copies costs ten cycles a message. The slot is announced with ``copy_start`` two cycles before its first word. The slot table loads its select of the slot at the end of the ``copy_start`` cycle and the selected slot's fields into its copy register at the end of the next, so only the word select remains in the cycle of each word. The store counts the words one cycle ahead of ``copy_word_index`` (the fetch) and passes the write pointer with the fetch of the eighth word. The word address is therefore taken from a copy of the write pointer that is one cycle behind it, and that copy also loads the filled pointer. If the write pointer is 64 buffers ahead of the read pointer when a message is taken, the message is dropped. The store then pulses ``copy_drop`` with ``copy_slot`` for one cycle and writes nothing.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Cycle
     - Action
   * - ``t``
     - the slot is at the head of the queue, no copy is running, and the store takes it
   * - ``t + 1``
     - ``copy_start`` = 1 with ``copy_slot``; the slot table loads its select flops
   * - ``t + 2``
     - the slot table loads the selected slot's fields into its copy register
   * - ``t + 3`` to ``t + 10``
     - ``copy_active`` = 1, ``copy_slot`` held, ``copy_word_index`` = 0 to 7; ``copy_word`` is taken into the write register for word ``copy_word_index`` of the buffer at the write pointer of the cycle before
   * - ``t + 4`` to ``t + 11``
     - the SRAM writes the word taken in the cycle before
   * - ``t + 10``
     - ``copy_done`` = 1 with ``copy_slot`` held and word 7 taken; the next slot may be taken
   * - ``t + 12``
     - the buffer is counted in ``store_used`` and ``store_ready`` is 1
   * - ``t + 1`` (full)
     - instead of ``copy_start``, ``copy_drop`` = 1 with ``copy_slot``; nothing is written and the next slot may be taken

``ev_released`` pulses in the cycle of ``copy_done`` or ``copy_drop``, and ``ev_store_drop`` with ``copy_drop``.

Every input of SRAM port A (``A_MEN``, ``A_WEN``, ``A_ADDR`` and ``A_DIN``) is driven by the write register, 42 flops that load ``copy_active``, the word address and ``copy_word`` at the end of every cycle. The slot table's copy register and the write register divide the path from the select flops to the macro in three, so the slot select, the word select with the wire to the store, and the wire to the macro have a cycle each. The write register must not be fixed beside the macro. The word select and the whole wire would then end at the register in one cycle, with about 1 ns less margin than at the macro, because the register's setup time at the slow corner is 0.19 ns against -0.81 ns for ``A_DIN``. Port B is driven by flops as well (the read pointer and the corrector's ``store_read`` and ``store_word_index``). A core reset clears the write register, so a word held in it at the reset is not written.

Corrector side
~~~~~~~~~~~~~~

``store_ready`` is 1 while ``store_used`` is not zero. The corrector reads the head buffer by asserting ``store_read`` with a word index. The SRAM samples the address at the end of that cycle, its output is captured in the 32 read-capture flops (the ``store_capture`` clock group) at the end of the next cycle, and ``store_data_valid`` is 1 with ``store_data`` in the cycle after that. A read in cycle ``t`` therefore returns in cycle ``t + 2``. ``store_release`` advances the read pointer at the end of its cycle. It may come in the cycle of the last read of the buffer, because the SRAM has taken the address by then. The corrector reads only while ``store_ready`` is 1.

Buffer format
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Word
     - Bits
     - Content
   * - 0
     - [31:0]
     - message bits 0 to 31
   * - 1
     - [31:0]
     - message bits 32 to 63
   * - 2
     - [31:0]
     - message bits 64 to 95
   * - 3
     - [31:16]
     - message bits 96 to 111
   * -
     - [15:0]
     - amplitude: mean chip energy of the four preamble pulses shifted right by 3, saturated to 16 bits
   * - 4
     - [31:0]
     - start sample index, the timestamp of the first preamble sample
   * - 5
     - [31:30]
     - sector
   * -
     - [29:26]
     - slot within the sector
   * -
     - [25]
     - long: bit 0 was decided 1
   * -
     - [24]
     - uncertain: bit 0 was flagged
   * -
     - [23:21]
     - flag count, 0 to 5
   * -
     - [20:14], [13:7], [6:0]
     - positions 0, 1 and 2
   * - 6
     - [31:25], [24:18]
     - positions 3 and 4
   * -
     - [17:15]
     - short flag count
   * -
     - [14:8], [7:1]
     - short positions 0 and 1
   * -
     - [0]
     - no message: the slot's count of empty bits among bits 0 to 55 reached ``EMPTY_LIMIT`` (Decoder, Empty bits)
   * - 7
     - [31:25], [24:18], [17:11]
     - short positions 2, 3 and 4
   * -
     - [10:0]
     - zero

Positions are bit numbers, 0 to 111, of the flagged (low-confidence) bits. Only the first ``flag count`` positions are meaningful. The short positions are the flagged positions among bits 0 to 55 as they stood at chip 127, and are present only when the uncertain bit is set. Message bits beyond the message length are zero, except for an uncertain message, whose slot runs to chip 239 and which therefore carries 112 decoded bits. A count above 5 is read as 5. The positions are taken to be distinct.

Corrector
---------

The corrector works on one buffer at a time, in the order of the store. While it searches one buffer and writes its record, a syndrome pass reads the message words of the next buffer, which is then at the head of the store, and computes its syndromes. The search stage then fetches all eight words of that buffer into its own registers and releases it.

Syndromes
~~~~~~~~~

The syndrome of an ``n``-bit message ``m`` is the remainder

    S\ :sub:`n` = ( m\ :sub:`0` x\ :sup:`n-1` + m\ :sub:`1` x\ :sup:`n-2` + ... + m\ :sub:`n-1` ) mod G(x)

with G(x) = x\ :sup:`24` + x\ :sup:`23` + ... the Mode S generator, 0x1FFF409 with its leading term. This is zero exactly when the last 24 bits are the Mode S parity of the others (DF11 with II = 0, DF17, DF18). Flipping bit ``p`` of a 112-bit message adds E[p] to the syndrome, and flipping bit ``p`` of a 56-bit message adds E[p + 56], where E[q] = x\ :sup:`111-q` mod G(x) for q = 0 to 111. E is one table of 112 constant 24-bit entries. The syndrome pass computes S\ :sub:`56` over bits 0 to 55 and S\ :sub:`112` over bits 0 to 111, eight bits a cycle.

Search
~~~~~~

A search for length ``n`` starts from a running syndrome and a list of up to five candidate positions, and tests the subsets of the candidates in Gray-code order. Test ``t`` (from 0) uses the subset g(t) = t XOR (t >> 1), where bit ``i`` of g(t) selects candidate ``i``. Each test after the first XORs the position syndrome of one candidate (bit number ``i`` = the number of trailing zeros of ``t``) into the running syndrome, one test a cycle. The search stops at the first test whose syndrome is zero, or after test 2\ :sup:`k` - 1 with ``k`` candidates.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Item
     - Uncertain bit clear
     - Uncertain bit set
   * - lengths tried
     - the decided one, 112 if long is set, else 56
     - the decided one, then the other if the first fails
   * - format bit
     - as decided
     - set to 1 for 112 and 0 for 56; when bit 0 of the message differs, it is flipped and E of bit 0 (E[0] or E[56]) is added to the starting syndrome
   * - list
     - positions 0 to 4, the first ``flag count``
     - for 112, positions 0 to 4 and the flag count; for 56, the short positions and the short flag count
   * - candidates
     - list entries below ``n``, in list order, at most 5
     - list entries above 0 and below ``n``, in list order, at most 4
   * - tests
     - up to 32
     - up to 16 for each length

When the uncertain bit is clear, the format bit is never flipped. The first success ends the search, so the decided length wins when both would succeed. If every search fails, the record is a failed one of the decided length.

Result
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Value
   * - length used
     - the length of the successful search, else the decided length
   * - crc_ok
     - 1 when a search succeeded, the buffer is not marked no message and the corrected message is not all zero
   * - bits flipped
     - the number of candidates in the winning subset, plus 1 if the format bit was flipped; 0 for a failed record
   * - corrected
     - crc_ok and a non-zero number of bits flipped
   * - trials used
     - the number of tests made for the record, less one
   * - final syndrome
     - zero when crc_ok, else S\ :sub:`n` of the decided length as received
   * - message
     - the received message with the flipped bits inverted and every bit from the length used onwards cleared; for a failed record, the received message with the same bits cleared
   * - flag count
     - the flag count of the list of the length used (the short flag count for 56 when the uncertain bit is set), as stored

A record with crc_ok and no bit flipped counts as ``ev_ok``, one with bits flipped as ``ev_corrected``, and a failed one as ``ev_failed``. The event pulses once a record, in the cycle after the result step, whether the record is then written, dropped or discarded. A failed record is written only when ``deliver_failed`` is 1 in the result step, and is otherwise dropped. The record of a buffer marked no message is a failed one and is always dropped. Its search runs as for any other buffer and ends at the first zero syndrome or after its last test. After a zero syndrome the zero step reads the corrected message a word a cycle, words 0 and 1 for 56 bits and 0 to 3 for 112. A message that is all zero there is no message: its record is a failed one and is always dropped, like that of a buffer marked no message.

Record format
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Word
     - Bits
     - Content
   * - 0
     - [31:28]
     - 4'hA
   * -
     - [27:26]
     - sector
   * -
     - [25:22]
     - slot within the sector
   * -
     - [21]
     - length used is 112
   * -
     - [20]
     - crc_ok
   * -
     - [19]
     - corrected
   * -
     - [18:16]
     - bits flipped
   * -
     - [15:0]
     - sequence number: records written since the core reset, modulo 65,536 (the first record is 0)
   * - 1
     - [31:0]
     - timestamp, from buffer word 4
   * - 2
     - [31:16]
     - amplitude, from buffer word 3
   * -
     - [15:13]
     - flag count of the length used
   * -
     - [12:0]
     - zero
   * - 3
     - [31:0]
     - message bits 0 to 31
   * - 4
     - [31:0]
     - message bits 32 to 63
   * - 5
     - [31:0]
     - message bits 64 to 95
   * - 6
     - [31:16]
     - message bits 96 to 111
   * -
     - [15:0]
     - zero
   * - 7
     - [31:24]
     - trials used
   * -
     - [23:0]
     - final syndrome

The sequence number counts records whose eight words all reached the FIFO. A record that is dropped or discarded does not advance it.

Schedule
~~~~~~~~

The syndrome pass starts when ``store_ready`` is 1, no fetch is running and the syndromes of the head buffer are not yet held. It reads words 0 to 3 of the head buffer, one every fourth cycle, and takes eight message bits a cycle from the third cycle after its first read. Its syndromes are ready 17 cycles after its first read. The search stage then takes them and fetches the buffer. The fetch reads words 5, 6, 7, 0, 1, 2, 3 and 4 in eight consecutive cycles from the cycle after the take, and releases the buffer with the last read. The next syndrome pass starts in the cycle after that.

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - Step
     - Cycles
     - Action
   * - take
     - 1
     - take the syndromes and start the fetch
   * - fetch
     - 4
     - wait for words 5 and 6
   * - scan
     - 6
     - walk the five list entries, look up E of each candidate, set the starting syndrome
   * - test
     - T\ :sub:`1`
     - one test a cycle, 1 to 32
   * - second scan and test
     - 6 + T\ :sub:`2`
     - only when the uncertain bit is set and the first length failed
   * - zero
     - 2 or 4
     - only after a zero syndrome: test the corrected message for all zero, a word a cycle
   * - result
     - 1
     - decide the record, pulse the event
   * - wait
     - W
     - while the FIFO has no whole record free; ``ev_fifo_wait`` pulses once for each such cycle
   * - write
     - 8
     - one word a cycle, word 0 first

A record that passes therefore takes 24 + T\ :sub:`1` cycles with one length, at most 56, and 30 + T\ :sub:`1` + T\ :sub:`2` with both, at most 62, when the FIFO has room and the next buffer's syndromes are ready. A record that is dropped skips the wait and write steps. The next syndrome pass ends 27 cycles after a take, so records leave at most once every 27 cycles however short their search. Messages with five flagged bits each, retired back to back, therefore leave at most every 62 cycles against the limit of 64. ``fifo_write`` and ``fifo_data`` are registered, so each word reaches the FIFO one cycle after its write step.

Discard
~~~~~~~

While ``discard`` is 1 the search stage takes no buffer. A record that reaches its write step while ``discard`` is 1, or is being written when ``discard`` rises, is dropped, and its event still pulses. A search in progress runs on, and its record is written in full if ``discard`` has fallen by its write step. The syndrome pass is not affected. Every record therefore starts at its word 0 after ``discard`` falls, so the FIFO never receives part of a record.

Output FIFO
-----------

The FIFO holds 32 records of eight words. Record ``r`` occupies SRAM addresses ``8r`` to ``8r + 7``. Port A writes on ``clk_core`` and port B reads on ``clk_sys``. Each side keeps a six-bit record pointer (five bits of record and a wrap bit) and publishes it to the other side as a Gray count through a two-stage ``sqr_sync``.

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - Port
     - Clock
     - Function
   * - ``write_valid``, ``write_data`` [31:0]
     - core
     - one record word a cycle, word 0 first
   * - ``record_space``
     - core
     - at least one whole record is free
   * - ``records_used`` [5:0]
     - core
     - records published and not yet read, 0 to 32, as seen on the write side
   * - ``discard``
     - core
     - the write side is in its ``rst_sys_n`` reset or has just left it
   * - ``write_reset_n``
     - core
     - core reset; clears the word position only
   * - ``write_sys_reset_n``
     - core
     - ``rst_sys_n`` sampled in ``clk_core``; clears the whole write side
   * - ``read_reset_n``
     - sys
     - ``rst_sys_n`` with asynchronous assertion; clears the whole read side
   * - ``m_axis_tdata`` [31:0], ``m_axis_tvalid``, ``m_axis_tready``, ``m_axis_tlast``
     - sys
     - the record stream

Write side
~~~~~~~~~~

Each accepted word is written at the record pointer and the word position, and the word position advances. The eighth word advances the record pointer, which publishes the record. A word is accepted when ``write_valid`` is 1 and ``discard`` is 0. The writer starts a record only when ``record_space`` is 1 and then writes its eight words without a check, because only its own record can fill the FIFO. ``records_used`` is the record pointer less the synchronised read pointer. ``discard`` is 1 while ``write_sys_reset_n`` is 0 and for the first cycle after it rises.

Read side
~~~~~~~~~

The read side reads a record only after the synchronised write pointer has passed it. It issues one SRAM read a cycle while fewer than three words are in flight or held, counting a word that leaves in the same cycle. A word is read at the end of its issue cycle, captured from ``B_DOUT`` into 32 flops at the next edge, and passed to the output register or, when the output register is held, to a skid register. The output register drives ``m_axis_tdata``, ``m_axis_tvalid`` and ``m_axis_tlast``, which stay stable while ``m_axis_tvalid`` is 1 and ``m_axis_tready`` is 0. ``m_axis_tlast`` is set on word 7 of every record, taken from the word position at issue. With ``m_axis_tready`` held at 1 a record leaves in eight consecutive ``clk_sys`` cycles, and records follow one another without a gap. The read pointer advances, and is published, when word 7 of the record is issued, because its words are all in flops from then on.

When the FIFO is empty, ``m_axis_tvalid`` rises at the fifth ``clk_sys`` edge after the ``clk_core`` edge that wrote the record's eighth word, or at the sixth when the first synchroniser stage misses the change. The five edges are two synchroniser stages, the read, the capture and the output register. The write side sees a read record freed two or three ``clk_core`` cycles after the ``clk_sys`` edge that issued its word 7.

Resets
------

``write_reset_n`` comes from ``rst_core_n`` and clears the store, the corrector and the FIFO's word position. It leaves the FIFO's record pointers and their synchronisers alone, so a core reset abandons only the record being written, whose words are then overwritten from word 0, and the read side drains every published record in full. ``write_sys_reset_n`` and ``read_reset_n`` come from ``rst_sys_n``. They clear both record pointers, both synchronisers, the word position and the stream output, so the records in the FIFO are lost. ``m_axis_tvalid`` falls without a handshake only while ``read_reset_n`` is 0. The corrector sees ``discard`` and drops its current record. Records still in the store are delivered after the reset.

Both copies of ``rst_sys_n`` must be low together at some instant, so that neither side restarts while the other still holds an old pointer. ``rst_sys_n`` must therefore be held low for at least three ``clk_core`` cycles and three ``clk_sys`` cycles (30 ns). The least length stated in the Interface document covers this. A core reset needs one ``clk_core`` cycle at the units.

Clock gates
-----------

Registers that load in a few cycles only are clocked through their own clock gate (``sqr_clock_gate``) instead of a load enable. Each gate is enabled exactly when the register would load, so the registers hold the same values in every cycle as with load enables. The gates are held open by ``scan_en``, the unit's input of the same name, and by a low ``reset_n``, so that a simulation that starts in reset clears these registers at the first clock edge.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Unit
     - Registers
     - Gate enabled when
   * - store
     - queue entry ``e``
     - a slot is queued and the queue tail is ``e``
   * - corrector
     - fetched word ``w``
     - a store word returns during the fetch and is word ``w``
   * - corrector
     - syndrome pass word
     - a store word returns outside the fetch
   * - corrector
     - S\ :sub:`56` and S\ :sub:`112` of the pass
     - the pass reaches the step that completes each
   * - corrector
     - the search's two syndromes
     - a buffer is taken for the search
   * - corrector
     - position syndrome of candidate ``i``
     - the look-up writes candidate ``i``

SRAM wrappers
-------------

``sqr_sram_2p512x32`` wraps RM_IHPSG13_2P_512x32_c2_bm_bist (``u_macro``), and ``sqr_sram_2p256x32`` wraps RM_IHPSG13_2P_256x32_c2_bm_bist, with 8-bit addresses. Port A only writes and port B only reads.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Port
     - Macro pins
   * - ``write_clock``
     - ``A_CLK``
   * - ``write_enable``
     - ``A_MEN`` and ``A_WEN``; ``A_REN`` is low
   * - ``write_address``, ``write_data``
     - ``A_ADDR``, ``A_DIN``
   * - ``read_clock``
     - ``B_CLK``
   * - ``read_enable``
     - ``B_MEN`` and ``B_REN``; ``B_WEN`` is low
   * - ``read_address``
     - ``B_ADDR``
   * - ``read_data``
     - ``B_DOUT``, unregistered; it holds the last word read until the next read

``A_DLY`` and ``B_DLY`` are tied high, both bit masks to all ones and ``B_DIN`` to zero, and every BIST input is held inactive (``*_BIST_EN`` low, the others low). The macros have no collision logic. The ownership rules above keep a read from meeting a write on one address.
