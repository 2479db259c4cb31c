Decoder
=======

The decoder turns detections into decided messages. The slot allocator (``sqr_slot_allocator``) opens a message slot for each new squitter, the slot table (``sqr_slot_table``) holds the tracker state of ``SLOTS = 4 x SLOTS_PER_SECTOR`` slots in flops, and the bit assigner (``sqr_bit_assigner``) visits every slot once per chip period, decides its bits and releases the finished message to the store. All three run on ``clk_core``. Their control registers (slot states, pipeline valid bits, round and grant state) take the core reset as an asynchronous active-low reset. Data registers are not reset, because every use of them is qualified by a control register. Slot ``x`` belongs to sector ``x div SLOTS_PER_SECTOR`` and is slot ``x mod SLOTS_PER_SECTOR`` within it. Sample indices are absolute 32-bit numbers. The hardware compares them modulo 4,096, which is exact because every index that it compares lies within 2,048 samples of the newest.

Constants
---------

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - Name
     - Value
     - Meaning
   * - ``BASE_LAG``
     - 120
     - samples by which every window trails the newest sample
   * - ``LAG_STEP``
     - 15
     - least lag difference between two decoding slots of one sector
   * - ``MAX_EXTRA_LAG``
     - 255
     - largest extra lag of a slot
   * - ``RELEASE_LAG``
     - 383
     - ``BASE_LAG + MAX_EXTRA_LAG + 8``, samples between the end of a message and its release
   * - ``RING_LATENCY``
     - 5
     - cycles from a window request to ``ring_window_valid``

Slot states
-----------

A slot is in one of four states. Every slot is ``free`` after reset.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - State
     - Meaning
     - Left when
   * - ``free``
     - holds nothing and can be allocated
     - the allocator marks it
   * - ``decode``
     - its message is being decided chip by chip
     - its last chip is decided
   * - ``drain``
     - all bits decided, with its pulses kept in the pulse map for weaker slots that trail it
     - its window falls ``RELEASE_LAG`` behind the newest sample (release)
   * - ``copy``
     - a record-carrying message waits for its store copy
     - ``copy_done`` or ``copy_drop`` names it

At release a shadow slot goes straight to ``free``, and any other slot goes to ``copy``. A slot is open while it is in ``decode``. It is used in every state but ``free``, and only a slot that is not used can be allocated.

Each slot holds the fields below. The allocator writes the first group and the bit assigner the second. Swaps change only ``shadow``, and lag updates only ``lag``.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Field
     - Bits
     - Content
   * - ``start``
     - 32
     - sample index of the first preamble sample, also the record's timestamp
   * - ``amplitude``
     - 19
     - ``det_amplitude`` of the detection, the mean chip energy of the four preamble pulses; never changed while the slot is used
   * - ``start_chip``, ``start_phase``
     - 10, 3
     - ``floor(start / 5) mod 1024`` and ``start mod 5``, the slot's chip grid
   * - ``shadow``
     - 1
     - the slot decodes a copy of a message whose record another slot carries
   * - ``lag``
     - 8
     - extra lag in samples, 0 to 255
   * - ``chip``
     - 8
     - next chip to process, 16 at allocation
   * - ``residual``
     - 22
     - residual energy of the first chip of the bit being decided, signed
   * - ``message``
     - 112
     - shift register of decided bits, the newest at bit 0
   * - ``long``, ``uncertain``
     - 1, 1
     - bit 0 was decided 1; bit 0 was flagged
   * - flag list
     - 3 + 5 x 15
     - count and five entries of position (7 bits) and margin code (8 bits)
   * - short list
     - 3 + 5 x 6
     - count and positions frozen at chip 127 when ``uncertain``

Chip ``k`` of a slot covers samples ``start + 5k`` to ``start + 5k + 4``. Chips 0 to 15 are the preamble, with pulses on chips 0, 2, 7 and 9. Bit ``b`` occupies chips ``16 + 2b`` and ``17 + 2b``, and a 1 is sent as a pulse on its first chip. The window of a slot is ``w = start + 5 x chip``.

Slot allocator
--------------

The allocator takes one detection at a time through a five-stage pipeline, so that a detection sees in the slot table every slot marked, swapped and lag-updated by the detections before it. The grant is a round robin over ``det_valid``, starting from the sector after the last one granted. A detection is granted only in a cycle in which no earlier detection is in stages P1 to M, so grants are at least five cycles apart. ``det_ready`` is high for the granted sector in the cycle of the grant, and a correlator holds its detection until then.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Work
   * - t
     - grant; ``det_ready`` high for one sector
   * - t + 1 (P1)
     - compare the start with every slot's ``start`` and the amplitude with every open slot of the sector
   * - t + 2 (P2)
     - duplicate and adjacent matches, the matched carrier, lag extremes and the new lag, ``start mod 5``
   * - t + 3 (P3)
     - lowest free slot of the sector, push and rejection, swap, chip grid, outcome
   * - t + 4 (M)
     - pushed lag values; outputs registered
   * - t + 5
     - ``alloc_valid``, ``swap_valid``, ``lag_update`` and the ``ev_*`` pulses high; the slot table writes at the end of the cycle
   * - t + 6
     - the new slot is seen as open, used and shadow in the slot view

A slot ``x`` matches the detection when it is used in cycle t + 1 and ``(det_start - start_x) mod 4096`` is at most ``dup_window`` or at least ``4096 - dup_window``. Sectors ``s + 1`` and ``s - 1`` (mod 4) are adjacent to sector ``s``; the opposite sector is never compared. A carrier is a used slot that is not an open shadow (``slot_shadow`` low).

The outcome is the first of these that applies:

1. A slot of the detection's own sector matches: the detection is dropped (``ev_duplicate``).
2. No slot of its sector is free in cycle t + 3: dropped (``ev_no_slot``).
3. The lag rule rejects it: dropped (``ev_lag_reject``).
4. A slot of an adjacent sector matches: the lowest free slot of the sector is opened as a shadow (``ev_shadow``). Let ``x`` be the matching carrier of lowest index, if there is one. When the detection's amplitude is greater than ``amplitude_x``, the roles swap: ``x`` becomes a shadow and the new slot carries the record. Both changes are written in cycle t + 5, and ``ev_shadow`` pulses in either case.
5. Otherwise the lowest free slot of the sector is opened as a carrier.

``ev_detection`` pulses for every granted detection, together with the pulse of its outcome, if any.

Lag rule
~~~~~~~~

The open slots of the detection's sector in cycle t + 1 are split into stronger slots S, with ``amplitude >= det_amplitude``, and weaker slots W, with ``amplitude < det_amplitude``. Shadows count like any other slot. The new slot's lag is

``L = 0`` when S is empty, else ``L = max(lag over S) + LAG_STEP``,

and every slot of W is pushed by

``D = 0`` when W is empty, else ``D = max(0, L + LAG_STEP - min(lag over W))``.

The detection is rejected when ``L > MAX_EXTRA_LAG``, or when W is not empty and ``max(lag over W) + D > MAX_EXTRA_LAG``. Otherwise the new slot takes lag ``L`` and every slot of W takes ``lag + D`` in cycle t + 5. Lags therefore never shorten while a slot is used, and in every sector the open slots are ordered by amplitude with lags at least ``LAG_STEP`` apart, the earlier of two equal amplitudes being the stronger. The bit assigner uses this order: slot ``j`` is stronger than slot ``i`` of the same sector when ``lag_j < lag_i``.

Ports
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - Port
     - Dir
     - Function
   * - ``dup_window`` [3:0]
     - in
     - duplicate window in samples, sampled at the grant
   * - ``det_valid``, ``det_ready`` [3:0]
     - in, out
     - detection handshake of each sector
   * - ``det_start`` [3:0][31:0], ``det_amplitude`` [3:0][18:0]
     - in
     - start sample index and amplitude of each sector's detection
   * - ``slot_used``, ``slot_open``, ``slot_shadow`` [SLOTS-1:0]
     - in
     - slot view from the slot table
   * - ``slot_start``, ``slot_amplitude``, ``slot_lag``
     - in
     - slot view from the slot table
   * - ``alloc_valid``, ``alloc_slot``, ``alloc_start``, ``alloc_amplitude``, ``alloc_shadow``, ``alloc_lag``
     - out
     - one-cycle allocation of a slot
   * - ``alloc_start_chip`` [9:0], ``alloc_start_phase`` [2:0]
     - out
     - chip grid of the new slot
   * - ``swap_valid``, ``swap_slot``
     - out
     - ``swap_slot`` becomes a shadow
   * - ``lag_update`` [SLOTS-1:0]
     - out
     - the slot takes its pushed lag; high only when ``D`` is not zero
   * - ``lag_value`` [SLOTS_PER_SECTOR-1:0][7:0]
     - out
     - pushed lag of each slot of the detection's sector, by slot within the sector
   * - ``ev_detection``, ``ev_duplicate``, ``ev_shadow``, ``ev_no_slot``, ``ev_lag_reject``
     - out
     - one-cycle event pulses to the statistics

Bit assigner
------------

Rounds
~~~~~~

A chip tick is the cycle of a ``sample_valid`` whose set has ``sample_index mod 5 = 4``. Each tick starts a round, and ``N``, the sample index of that set, is the round's newest sample. The bit assigner finds the tick from the index of the set before it, so it relies on the time base counting up by one with every set. In cycle ``T + 1 + n`` of a round that starts at cycle ``T``, visit ``n`` (0 to ``SLOTS - 1``) selects slot ``(n mod 4) x SLOTS_PER_SECTOR + n div 4``, so the sectors take turns. Each visit passes through the 14-stage pipeline below, and its write-back is in cycle ``T + 14 + n``. ``round_done`` pulses in cycle ``T + 13 + SLOTS`` with ``round_cycles = 13 + SLOTS`` (45 at eight slots a sector, 53 at ten), which is before the next tick at ``T + 55``.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - S0
     - select the slot and its sector's slots; chip grid offsets and strength order
   * - S1
     - window and eligibility terms; the chip of each slot under the window
   * - S2
     - eligibility; bit numbers of both chips under the window
   * - S3
     - window request to the sector's ring buffer (``ring_read_valid``, ``ring_read_start = w mod 2048``); chip counter and history of every slot of the sector read in one cycle; history index of both chips
   * - S4 to S7
     - pulses, then each slot's share, then the interference
   * - S8
     - ``ring_window_valid`` and ``ring_window``; chip energy
   * - S9
     - residual; ``residual`` and ``amplitude`` of the slot read
   * - S10
     - bit, margin and flag threshold
   * - S11
     - flag and margin code; flag and short lists of the slot read
   * - S12
     - flag list, end of message
   * - S13
     - write-back to the slot table

A visit to a ``decode`` slot processes its chip when ``w + BASE_LAG + lag <= N`` and ``ring_window_valid`` of its sector is high in S8. Only these visits read the ring, so requests to one ring are four cycles apart and every window read is complete in the ring. A visit to a ``drain`` slot releases it when ``w + RELEASE_LAG <= N``. A visit that does neither leaves the slot as it is. A slot whose lag grew therefore idles until its window falls behind the new limit, and a slot never processes more than one chip a round.

Chip energy
~~~~~~~~~~~

The chip energy ``E`` is the sum of the five samples ``ring_window[0]`` to ``ring_window[4]`` (samples ``w`` to ``w + 4``). The interference ``I`` is the energy that stronger slots of the sector have placed in the window, in units of one fifth. Every slot ``j`` of the visited slot ``i``'s sector with ``j != i``, state ``decode`` or ``drain`` and ``lag_j < lag_i`` contributes.

Write ``start_i - start_j = 5q + r`` with ``0 <= r <= 4``. In hardware ``r = (start_phase_i - start_phase_j) mod 5`` and ``q`` is ``start_chip_i - start_chip_j``, less one when ``start_phase_i < start_phase_j``, taken as a signed 10-bit number. The window then starts ``r`` samples into chip ``k = chip_i + q`` of slot ``j``, so it overlaps ``5 - r`` samples of chip ``k`` and ``r`` samples of chip ``k + 1``, and

``I = sum over j of amplitude_j x ((5 - r) x p_j(k) + r x p_j(k + 1))``.

``p_j(k)`` is 1 when slot ``j`` has a decided pulse on chip ``k``:

* 0 for ``k < 0``;
* for ``k <= 15``, 1 on chips 0, 2, 7 and 9 and 0 elsewhere;
* for ``k >= 16``, with ``b = (k - 16) div 2`` and ``n_j = (chip_j - 16) div 2`` decided bits: 0 when ``b >= n_j``, when ``n_j - 1 - b > 31``, or when ``uncertain_j`` is set and ``k > 127``; otherwise bit ``b`` of the message for even ``k`` and its inverse for odd ``k``. Bit ``b`` is ``message_j[n_j - 1 - b]``.

Because the lags of stronger slots are at least ``LAG_STEP`` shorter, every chip of a stronger slot that overlaps the window was decided at least one round earlier, so ``I`` does not depend on the order of the visits within a round. The 32-bit reach of the history covers the largest lag difference of 255 samples.

The residual is ``R = 5E - I``, saturated to the signed 22-bit range.

Bit decision
~~~~~~~~~~~~

On the first chip of a bit (``chip`` even) the residual is stored in ``residual``. On the second chip (``chip`` odd) the bit ``b = (chip - 17) / 2`` is decided and shifted into ``message``:

* the bit is 1 when ``residual > R`` (signed), else 0;
* the margin is ``m = |residual - R|``;
* the bit is flagged when ``16 m < 5 x flag_fraction x amplitude``.

A flagged bit gets the margin code ``c = m`` for ``m < 8``, else ``c = 8(e - 2) + floor(m / 2^(e-3)) - 8`` with ``e = floor(log2 m)``. The code grows with ``m`` and fits eight bits.

The flag list keeps the five flagged bits of smallest code in order of code, an earlier bit first among equal codes. A flagged bit is inserted after every entry whose code is less than or equal to its own when the list holds fewer than five entries or its code is less than the code of the fifth entry, which then falls out. Entries beyond the count are left undefined in the slot and read as zero in the copy words.

Bit 0 sets ``long`` to its value and ``uncertain`` to its flag. The chip counter then advances by one. The slot goes to ``drain`` when the counter reaches 128 with neither ``long`` nor ``uncertain`` set (a 56-bit message), and otherwise when it reaches 240. When chip 127 is decided with ``uncertain`` set, the short list takes the count and positions of the flag list as they stand after bit 55, so it holds only positions 0 to 55. An uncertain slot keeps its chips after 127 out of the pulse map.

Ports
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 8 58

   * - Port
     - Dir
     - Function
   * - ``flag_fraction`` [3:0]
     - in
     - flag threshold in sixteenths of the amplitude
   * - ``sample_valid``, ``sample_index`` [31:0]
     - in
     - time base
   * - ``slot_open``, ``slot_drain`` and the slot fields
     - in
     - slot view from the slot table
   * - ``writeback_*``
     - out
     - one write-back a cycle, registered
   * - ``ring_read_valid`` [3:0], ``ring_read_start`` [3:0][10:0]
     - out
     - window request to each sector's ring buffer
   * - ``ring_window_valid`` [3:0], ``ring_window`` [3:0][4:0][15:0]
     - in
     - window from each ring buffer, ``RING_LATENCY`` cycles after the request
   * - ``round_done``, ``round_cycles`` [15:0]
     - out
     - end of a round and its length in cycles from the tick, to the statistics

Release and store copy
~~~~~~~~~~~~~~~~~~~~~~

At the start of a round every decoding slot's next window lies at least ``BASE_LAG + lag + 8`` samples behind ``N``, because it takes one chip a round. Once ``w + RELEASE_LAG <= N`` for the end ``w`` of a drained message, no slot of the sector will read a window that overlaps it, so it can leave the pulse map. Release is decided at a visit of a ``drain`` slot and written in its S13 cycle. A shadow slot becomes ``free`` and a carrier becomes ``copy``, so ``release_pending`` rises in the next cycle. The store reads ``copy_word`` for ``copy_slot`` and ``copy_word_index`` in the same cycle, from the slot table's flops through a multiplexer. A slot named with ``copy_done`` or ``copy_drop`` is ``free`` from the next cycle, and an allocation whose stage P3 falls in the cycle of the freeing sees it still used.

The message is 56 bits when neither ``long`` nor ``uncertain`` is set and 112 bits otherwise. With ``n`` = 56 or 112, message bit ``b`` is ``message[n - 1 - b]``, and the copy words are:

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Word
     - Bits
     - Content
   * - 0 to 2
     - [31:0]
     - message bits ``32w`` to ``32w + 31``, the lowest at [31]; zero beyond the message
   * - 3
     - [31:16], [15:0]
     - message bits 96 to 111 (zero for 56 bits); ``amplitude[18:3]``
   * - 4
     - [31:0]
     - ``start``
   * - 5
     - [31:30], [29:26], [25], [24], [23:21], [20:0]
     - sector; slot within the sector; ``long``; ``uncertain``; flag count; positions 0, 1 and 2 of the flag list
   * - 6
     - [31:18], [17:15], [14:1], [0]
     - positions 3 and 4; short count; short positions 0 and 1 (7 bits each, the top bit zero); zero
   * - 7
     - [31:11], [10:0]
     - short positions 2, 3 and 4 (7 bits each); zero

Slot table
----------

The slot table holds every slot's fields in flops. Each slot has three ``sqr_clock_gate`` instances, whose ``test_enable`` is ``scan_en``, one for each group of fields that is written together, so that no field needs a hold multiplexer. The allocation gate opens when the slot is allocated and clocks ``start``, ``amplitude``, ``start_chip`` and ``start_phase``. The tracker gate opens when the slot is allocated or written back and clocks the other tracker fields and both lists. The message gate opens at a write-back that shifts a bit. ``state``, ``shadow`` and ``lag`` are on the ungated clock.

Allocation writes ``state = decode``, ``shadow``, ``lag``, the allocator's fields, ``chip = 16`` and a flag count of zero. The other tracker fields and the message take no value at allocation, because each is written before it is read. List entries beyond their count are not cleared, so the copy words mask them, and the short count reads as zero unless ``uncertain`` is set.

.. list-table::
   :header-rows: 1
   :widths: 34 8 58

   * - Port
     - Dir
     - Function
   * - ``scan_en``
     - in
     - test enable of the slot clock gates
   * - ``alloc_*``, ``swap_*``, ``lag_update``, ``lag_value``
     - in
     - from the allocator
   * - ``writeback_valid``, ``writeback_slot``
     - in
     - write-back of one visit
   * - ``writeback_chip``, ``writeback_residual``, ``writeback_long``, ``writeback_uncertain``
     - in
     - new values of these fields
   * - ``writeback_shift``, ``writeback_bit``
     - in
     - shift a decided bit into the message
   * - ``writeback_flag_count``, ``writeback_flag_position``, ``writeback_flag_code``, ``writeback_short_count``, ``writeback_short_position``
     - in
     - new flag and short lists
   * - ``writeback_drain``, ``writeback_release``
     - in
     - state changes from ``decode`` and ``drain``
   * - ``slot_used``, ``slot_open``, ``slot_drain`` [SLOTS-1:0]
     - out
     - state of each slot
   * - ``slot_shadow`` [SLOTS-1:0]
     - out
     - ``shadow`` of each open slot
   * - ``slot_start``, ``slot_amplitude``, ``slot_lag``, ``slot_start_chip``, ``slot_start_phase``, ``slot_chip``, ``slot_residual``, ``slot_long``, ``slot_uncertain``
     - out
     - fields of every slot
   * - ``slot_history`` [SLOTS-1:0][31:0]
     - out
     - ``message[31:0]`` of every slot
   * - ``slot_flag_*``, ``slot_short_*``
     - out
     - flag and short lists of every slot
   * - ``release_pending``, ``copy_slot``, ``copy_word_index``, ``copy_word``, ``copy_done``, ``copy_drop``
     - out, in
     - store copy, as in the Back end section; ``copy_active`` is not needed

Timing for verification
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Event
     - Seen
   * - ``det_valid`` and ``det_ready`` high in cycle t
     - slot open (or swap, lag push, events) in the slot view at t + 6; next grant at t + 5 or later
   * - tick (``sample_valid``, index 4 mod 5) in cycle T
     - window requests at ``T + 4 + n``, write-backs at ``T + 14 + n``, ``round_done`` at ``T + 13 + SLOTS``
   * - release written in cycle u
     - ``release_pending`` high from u + 1; a shadow slot free from u + 1
   * - ``copy_done`` or ``copy_drop`` in cycle v
     - slot free from v + 1

Limits
------

A slot's window moves exactly five samples a chip. The bit assigner does not track timing, because the chip rate of a transponder drifts by far less than a sample over a message, and it does not track amplitude, because the lag order rests on each slot's amplitude staying fixed. A detection must be granted before its first data window, ``start + 80 + BASE_LAG + L``, is eligible, or the slot starts behind its lag and a weaker slot may decide an overlapping bit before it. The allocator takes a detection every five cycles at most, which covers two detections in every sample period.
