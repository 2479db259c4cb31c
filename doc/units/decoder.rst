Decoder
=======

The decoder turns detections into decided messages. The slot allocator (``sqr_slot_allocator``) opens a message slot for each new squitter, the slot table (``sqr_slot_table``) holds the tracker state of ``SLOTS = 4 x SLOTS_PER_SECTOR`` slots in flops, and the bit assigner (``sqr_bit_assigner``) visits every slot once per chip period, decides its bits and releases the finished message to the store. All three run on ``clk_core`` and work at 6 to 10 slots a sector. Their control registers (slot states, used bits, pipeline valid bits, round and grant state) take the core reset as an asynchronous active-low reset. Data registers are not reset, because every use of them is qualified by a control register. Slot ``x`` belongs to sector ``x div SLOTS_PER_SECTOR`` and is slot ``x mod SLOTS_PER_SECTOR`` within it.

Sample indices are absolute 32-bit numbers, but a slot keeps only the low 12 bits of its start. The allocator compares starts modulo 4,096 and the bit assigner compares windows modulo 2,048. Both are exact because every start or window that is compared lies within 1,024 samples of the other value (a used slot is never older than 1,700 samples, as shown under Release and store copy).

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
     - largest extra lag of a slot, 17 steps
   * - ``RELEASE_LAG``
     - 383
     - ``BASE_LAG + MAX_EXTRA_LAG + 8``, samples between the end of a message and its release
   * - ``RING_LATENCY``
     - 5
     - cycles from a window request to ``ring_window_valid``
   * - ``EMPTY_LIMIT``
     - 36
     - empty bits among bits 0 to 55 at which a slot is taken as no message
   * - ``TAKEOVER_WINDOW``
     - 10
     - samples, one bit, after a slot's start within which a stronger detection can take the slot over

Slot states
-----------

The allocator keeps a used bit for every slot. It is set when the allocator reserves the slot for a detection and cleared when the slot is freed or the detection is rejected. The slot table keeps a state for every slot, which is ``free`` after reset.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - State
     - Meaning
     - Left when
   * - ``free``
     - holds nothing; a used slot in this state is reserved by the allocator
     - the allocator opens it
   * - ``decode``
     - its message is being decided chip by chip
     - its last chip is decided
   * - ``drain``
     - all bits decided, with its pulses kept in the pulse map for weaker slots that trail it
     - its window falls ``RELEASE_LAG`` behind the newest sample (release)
   * - ``copy``
     - a record-carrying message waits for its store copy
     - ``copy_done`` or ``copy_drop`` names it

At release a shadow slot goes straight to ``free``, and any other slot goes to ``copy``. A slot is open while it is in ``decode``, and only a slot whose used bit is clear can be reserved. The used bit is cleared in the same cycle as the table state goes to ``free``.

Each slot holds the fields below. The allocator holds the used bit, ``start``, ``suspect``, ``shadow`` and ``carrier`` in its own flops, placed as one cluster with the grant logic. The other fields are in the slot table.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Field
     - Bits
     - Content
   * - ``start``
     - 12
     - ``start mod 4096`` of the first preamble sample
   * - ``suspect``
     - 1
     - ``det_suspect`` of the detection, set when its start lies on the chip grid of an open slot of its sector and its chip 4 or 5 shows pulse edges of that grid (Preamble correlator, Peak selection and output)
   * - ``shadow``
     - 1
     - the slot decodes a copy of a message whose record another slot carries
   * - ``carrier``
     - 5, 6 at ten slots a sector
     - the slot that carries the record of this slot's group (see Slot allocator), the slot itself for a carrier
   * - ``amplitude``
     - 16
     - ``det_amplitude[18:3]`` of the detection; never changed while the slot is used
   * - ``grid``, ``phase``
     - 11, 3
     - ``floor(s / 5) mod 2048`` and ``s mod 5`` of the tracked start ``s``, the slot's chip grid; ``s = start`` at allocation
   * - ``tracked``
     - 16
     - tracked pulse energy in units of 8, like ``amplitude``; ``amplitude`` at allocation
   * - ``vote``
     - 2
     - timing vote of the first chip of the bit being decided: earlier, later, none, or not isolated
   * - ``lag``
     - 5
     - extra lag in steps of ``LAG_STEP``, 0 to 17
   * - ``chip``
     - 8
     - next chip to process, 16 at allocation
   * - ``residual``
     - 17
     - residual of the first chip of the bit being decided, signed, as ``floor(R / 32)`` (see Chip energy)
   * - ``quiet``
     - 1
     - the raw energy of that first chip is below an eighth of a pulse (see Empty bits)
   * - ``message``
     - 112
     - shift register of decided bits, the newest at bit 0
   * - ``long``, ``uncertain``
     - 1, 1
     - bit 0 was decided 1; bit 0 was flagged
   * - ``empty``
     - 6
     - empty bits among bits 0 to 55, at most ``EMPTY_LIMIT`` (see Empty bits)
   * - flag list
     - 3 + 5 x 13
     - count and five entries of position (7 bits) and margin code (6 bits)
   * - short list
     - 3 + 5 x 6
     - count and positions frozen at chip 127 when ``uncertain``

Chip ``k`` of a slot covers samples ``s + 5k`` to ``s + 5k + 4``, where ``s`` is the tracked start, which timing tracking moves by at most one sample a bit. Chips 0 to 15 are the preamble, with pulses on chips 0, 2, 7 and 9. Bit ``b`` occupies chips ``16 + 2b`` and ``17 + 2b``, and a 1 is sent as a pulse on its first chip. The window of a slot is ``w = s + 5 x chip``, and the bit assigner forms it as ``w mod 2048 = 5 x (grid + chip) + phase``, which is exact because 5 x 2,048 is a multiple of 2,048.

Slot allocator
--------------

Each sector's detection is first taken into a one-entry input register of the allocator. ``det_ready`` is high while the register is empty, and the register is empty again from the cycle after its detection is granted. The register is placed with the grant logic, so the grant-and-mark loop starts from flops beside it rather than from the correlators. It adds one cycle between the handshake and the earliest grant.

The allocator grants one detection a cycle, round robin over the full input registers starting from the sector after the last one granted, and reserves its slot in the same cycle (grant-and-mark). The rest of the work follows in a pipeline of three stages, with cycles counted from the grant.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Work
   * - t (G)
     - grant; compare the start with every used slot of the detection's own sector and with every slot of the two adjacent sectors; duplicate and no-slot outcomes; reserve the lowest free slot of the sector (used bit, ``start`` and ``suspect``)
   * - t + 1 (P1)
     - the slot taken over, if any; compare the amplitude with every decoding and draining slot of the sector and find the lag extremes; in each adjacent sector the slot matched in cycle t that is still used, its ``carrier`` and that carrier's amplitude; ``start mod 5``
   * - t + 2 (P2)
     - new lag, push and rejection; a rejected detection, or one that takes a slot over, frees its reserved slot; roles in the group; chip grid
   * - t + 3
     - ``alloc_valid``, ``lag_update`` and the ``ev_*`` pulses high; the slot table writes at the end of the cycle; after a takeover the slot's ``start`` is written and no detection is granted
   * - t + 4
     - the new slot is seen as open in the slot table

A used slot ``x`` of the detection's own sector matches it when ``(det_start - start_x) mod 4096`` is at most ``dup_window`` or at least ``4096 - dup_window``. The allocator compares against its own copy of ``dup_window``, registered on ``clk_core``, so a new value applies from the second ``clk_core`` cycle after the register changes. It is a static setting. Sectors ``s + 1`` and ``s - 1`` (mod 4) are adjacent to sector ``s``, and the opposite sector is never compared. A slot of an adjacent sector matches when its start is within one sample of the detection's and within ``dup_window``, compared in cycle t, and it is still used in cycle t + 1. A grant reserves a slot of its own sector only, so the start of a slot beside it is the same in both cycles. All four sectors are sampled on the same edge, so both copies of one squitter are detected at the same start, and one sample is allowed for noise on the peak. The narrower window keeps a separate squitter in the next sector that starts a few samples away from being taken for a copy and losing its record. In hardware both tests are made in cycle t + 1 on the slots that are used in that cycle, as ``(det_start - start_x + 1) mod 4096 <= 2``, and as ``det_start mod 4096 = start_x`` when ``dup_window`` is 0. This is exact because a grant marks a slot of its own sector only, so no start of an adjacent sector changes in cycle t, and a used bit that is cleared at the end of cycle t belongs to a rejected detection or to a freed slot, which is too old to match (see the list below).

Slots that matched across adjacent sectors form a group, and a group delivers one record, that of its strongest detection. Detections are ranked by ``amplitude``, and of two equal amplitudes the one in the lower slot ``x`` ranks higher. Every role comparison below uses this rank, so the carrier is the group's highest-ranked slot whatever the order of the grants. In every slot of a group ``carrier`` names the group's carrier. A correlator releases the detections of its sector at least five starts apart (Preamble correlator, Peak selection and output), so at most one slot of each adjacent sector matches a detection, and a detection meets at most two groups.

A detection takes over a slot ``x`` of its own sector when, in cycle t, ``x`` is used and ``(det_start - start_x) mod 4096`` is at most ``TAKEOVER_WINDOW``, and, in cycle t + 1, ``x`` is in ``decode``, is not a shadow, ``2 x amplitude_x < det_amplitude[18:3]`` and ``suspect_x`` or ``det_suspect`` is set. Of several such slots the lowest is taken. A correlator can release a start made of one message's preamble pulses and other energy a few samples or one bit before that message's own start (Preamble correlator, Limits). The slot of that start is weaker than the message, and without the takeover it either keeps the message's detection out as a duplicate or runs beside the message's own slot and decodes the same pulses. Such a start mostly lies on the grid of an open slot, whose data can fill its pulse chips and whose masked-edge credit can stand in for its edges, and its chip 4 or 5 then holds a data pulse with edges on that grid, which the quiet chips of a preamble never show. A message's own start shows no such edges, also on another slot's grid, so two starts that are neither suspect are both kept as messages. The slot taken over is still young. Its first data chip becomes eligible ``80 + BASE_LAG + 15 x lag`` samples after its start, at least 190 samples after the detection's start, while the detection is granted within 60 samples of its start, so the slot has decided no chip and no other slot has subtracted it from a window.

The outcome is the first of these that applies:

1. A slot is taken over: the detection opens in that slot as a new slot would. The lag rule of the detection leaves that slot out of S and W, and the detection's reserved slot, if any, is free again from t + 3. The slot table writes the slot as at an allocation in cycle t + 3, so its decoding restarts from chip 16 with the new chip grid, ``amplitude``, ``tracked`` and lag, and the allocator writes the new ``start`` and ``suspect`` at the end of cycle t + 3, in which it grants no detection. The slot's role is that of outcome 4 or 5 for the detection, and slots whose ``carrier`` named it take the carrier of its new role. ``ev_duplicate`` counts the detection that was replaced. A takeover that the lag rule rejects leaves the slot as it was and counts as outcome 4.
2. A used slot of the detection's own sector matches in cycle t: the detection is dropped (``ev_duplicate``).
3. No slot of its sector is free in cycle t: dropped (``ev_no_slot``).
4. The lag rule rejects it in cycle t + 2: dropped (``ev_lag_reject``), and its reserved slot is free again from t + 3.
5. A slot of an adjacent sector matched and is still used in cycle t + 2: the detection joins the groups of the matching slots. It carries the record when it ranks above every carrier of those groups. Otherwise the highest-ranked of those carriers carries it. Every other slot of the joined groups is a shadow and takes the new carrier in ``carrier``. A detection whose matching slots are shadows is thus weighed against their carrier, and one that matches carriers in both adjacent sectors leaves one of them. The roles are written at the end of cycle t + 2. ``ev_shadow`` gives the number of groups joined, one or two, which is the number of slots that have just become shadows, the detection or a former carrier for each group. The groups are counted as distinct carriers after the substitution for a P2 of the previous cycle (below), so two carriers that P1 read as different count once when that P2 joined them.
6. Otherwise the reserved slot is opened as the carrier of a group of its own.

``ev_detection`` pulses for every granted detection, together with the pulse of its outcome, if any. All pulses of a detection granted in cycle t are in cycle t + 3.

Grant-and-mark is a single-register loop, so the next grant, one cycle later, sees the reservation. Every slot is compared with the start offered by its own sector's correlator. The upper eight bits of the slot's start are tested for equality with those of the offered start and with those plus and minus one, which gives the upper bits of the difference without a carry chain, and the difference of the lower four bits picks a bit of one of two 16-bit masks decoded from the registered ``dup_window``. The loop then takes the OR of the matches of the granted sector and forms the clock-gate enable of the lowest free slot. The grant from a one-hot pointer runs beside the compares, because neither the compares nor the lowest free slot of each sector depend on the grant.

The later stages are safe against the grants that follow them for these reasons:

* Each correlator gives at most one detection a sample, so two grants of one sector are at least 11 cycles apart. The open slots, amplitudes and lags that P1 reads for the lag rule belong to the detection's own sector, and were last written by an allocation or push at least 8 cycles earlier. A grant of another sector never writes them.
* A rejection frees the slot at the end of P2. The grant after it is in P1 in that cycle and takes the slot for a match only if its own P2 sees ``alloc_valid`` for it, that is, if the slot opened. Later grants see the slot free in P1.
* Roles and ``carrier`` are written only in P2, at the end of its cycle, in grant order. The two bypasses for what P1 cannot yet read are chosen by cycle, whatever the number of grants between. A P2 in the P1 cycle has not yet written its roles, so where P1 matches that P2's slot it names the slot itself as the carrier. That P2 registers the carriers of the groups that it joined, its own slot included, with their new carrier and that carrier's amplitude, and the P2 of the next cycle takes the new carrier and its amplitude in place of any of them that P1 read. The slot table is written only at the end of the cycle of ``alloc_valid``, so a carrier named by ``alloc_slot`` in the P1 cycle takes ``alloc_amplitude``. When grants in cycles t, t + 1 and t + 2 are of one squitter and the last matches both others, for example, its P1 in cycle t + 3 names the slot of the grant at t + 1 itself and takes the amplitude of the grant at t from ``alloc_amplitude``, not the amplitude that the slot's last occupant left in the table. Every P2 therefore sees the roles of every earlier grant.
* No slot of a group is freed while a detection can still join it. A detection is granted within 60 samples of its start and joins through a slot that starts within one sample of it, and a slot is released at least 1,023 samples after its start (``RELEASE_LAG`` after a 56-bit message). Every slot of a group is therefore used when the next one joins, so a group has at most ``SLOTS`` slots, its starts lie within ``SLOTS`` samples of one another, and ``carrier`` always names a used slot of the same group. For the same reason a slot that is freed between t and t + 2 neither matches the detection nor carries a group that it joins.
* P2 writes ``carrier`` of every used slot whose value names a carrier that it joins. This includes a slot reserved for a later grant, whose own P2 then writes its role, and a shadow whose carrier has left and whose slot was reserved again, which stays a shadow.
* The reserved slot is ``free`` in the slot table until t + 3, so the bit assigner ignores it and no release or copy names it.

Lag rule
~~~~~~~~

Lags are kept in steps of ``LAG_STEP``. Every rule below preserves that, so a lag of ``lag`` steps is ``15 x lag`` samples. In cycle t + 1 the stronger slots S are the ``decode`` and ``drain`` slots of the detection's sector with ``amplitude >= det_amplitude[18:3]``, and the weaker slots W are its ``decode`` slots with ``amplitude < det_amplitude[18:3]``. Shadows count like any other slot. A draining slot is in S so that a weaker message that starts near the end of a stronger one trails it and subtracts its last pulses. The new slot's lag is

``L = 0`` when S is empty, else ``L = max(lag over S) + 1``,

and every slot of W is pushed by

``D = 0`` when W is empty, else ``D = max(0, L + 1 - min(lag over W))``.

The detection is rejected when ``L > 17``, or when W is not empty and ``max(lag over W) + D > 17``. Otherwise the new slot takes lag ``L`` and every slot of W takes ``lag + D`` at the end of cycle t + 3. Lags therefore never shorten while a slot is used, and in every sector the decoding slots, and each draining slot against the slots opened after it, are ordered by amplitude with lags at least one step apart, the earlier of two equal amplitudes being the stronger. The bit assigner uses this order: slot ``j`` is stronger than slot ``i`` of the same sector when ``lag_j < lag_i``.

Ports
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - Port
     - Dir
     - Function
   * - ``scan_en``
     - in
     - test enable of the clock gates of ``start``, one a slot
   * - ``dup_window`` [3:0]
     - in
     - duplicate window in samples, registered on ``clk_core`` before use
   * - ``det_valid``, ``det_ready`` [3:0]
     - in, out
     - detection handshake of each sector; ``det_ready`` is high while the sector's input register is empty
   * - ``det_start`` [3:0][31:0], ``det_amplitude`` [3:0][18:0], ``det_suspect`` [3:0]
     - in
     - start sample index, amplitude and grid flag of each sector's detection
   * - ``slot_open``, ``slot_drain`` [SLOTS-1:0], ``slot_amplitude`` [SLOTS-1:0][15:0], ``slot_lag`` [SLOTS-1:0][4:0]
     - in
     - slot view from the slot table
   * - ``slot_free`` [SLOTS-1:0]
     - in
     - the slot table frees the slot at the end of this cycle
   * - ``slot_start`` [SLOTS-1:0][11:0], ``slot_shadow_role`` [SLOTS-1:0]
     - out
     - ``start`` and ``shadow`` of every slot
   * - ``alloc_valid``, ``alloc_slot``, ``alloc_amplitude`` [15:0], ``alloc_lag`` [4:0]
     - out
     - one-cycle opening of a slot
   * - ``alloc_grid`` [10:0], ``alloc_phase`` [2:0]
     - out
     - chip grid of the new slot
   * - ``lag_update`` [SLOTS-1:0]
     - out
     - the slot takes its pushed lag; high only when ``D`` is not zero
   * - ``lag_value`` [SLOTS_PER_SECTOR-1:0][4:0]
     - out
     - pushed lag of each slot of the detection's sector, by slot within the sector
   * - ``ev_detection``, ``ev_duplicate``, ``ev_no_slot``, ``ev_lag_reject``, ``ev_shadow`` [1:0]
     - out
     - one-cycle event pulses to the statistics; ``ev_shadow`` is the number of slots that become shadows

The correlators see ``slot_start`` as 32 bits. The top level forms the upper 20 bits from the time base (``sample_index[31:12]``, less one when ``start`` is greater than ``sample_index[11:0]``), and ``slot_amplitude`` as ``{amplitude, 3'b000}``.

Bit assigner
------------

Rounds
~~~~~~

A chip tick is the cycle of a ``sample_valid`` whose set has ``sample_index mod 5 = 4``. Each tick starts a round, and ``N``, the sample index of that set, is the round's newest sample. The bit assigner finds the tick from the index of the set before it, so it relies on the time base counting up by one with every set. In cycle ``T + 1 + n`` of a round that starts at cycle ``T``, visit ``n`` (0 to ``SLOTS - 1``) selects slot ``(n mod 4) x SLOTS_PER_SECTOR + n div 4``, so the sectors take turns. Each visit passes through the pipeline below, and its write-back is in cycle ``T + 13 + n``. ``round_done`` pulses in cycle ``T + 12 + SLOTS`` with ``round_cycles = 12 + SLOTS`` (36 at six slots a sector, 52 at ten), which is before the next tick at ``T + 55``.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - S0
     - select the slot; its state, grid, phase and chip
   * - S1
     - lag, state, grid, phase, chip counter, history and ``uncertain`` of every slot of the sector, the visited slot's lag included, read in one cycle; window and limit; for every slot of the sector, strength order and the chip under the window
   * - S2
     - eligibility; window request to the sector's ring buffer (``ring_read_valid``, ``ring_read_start = w mod 2048``); overlap of each slot's pulses; whether the window is isolated; ``tracked`` of every slot of the sector read
   * - S3 to S5
     - each slot's share, and the interference as two sums that S5 adds
   * - S6
     - wait for the window
   * - S7
     - ``ring_window_valid`` of the sector registered; of its ``ring_window``, the first and last samples and the sums of samples 1 and 2 and of samples 3 and 4
   * - S8
     - chip energy from the two sums and the first sample; early-late difference
   * - S9
     - residual; ``residual``, ``tracked``, ``vote`` and ``quiet`` of the slot read; the chip's raw energy compared with ``tracked``
   * - S10
     - bit, margin, flag threshold, empty bit, amplitude ceiling and the chip's timing vote; ``long``, ``uncertain``, ``chip``, ``grid``, ``phase``, the flag list and ``empty`` of the slot read
   * - S11
     - flag and margin code; flag list, short list, empty count, end of message, amplitude and timing update
   * - S12
     - write-back to the slot table

A visit to a ``decode`` slot processes its chip when ``N - BASE_LAG - 15 x lag - w``, taken modulo 2,048 as a signed number, is not negative, and ``ring_window_valid`` of its sector is high in S7. Only these visits read the ring, so requests to one ring are four cycles apart and every window read is complete in the ring. A visit to a ``drain`` slot releases it when ``N - RELEASE_LAG - w``, taken the same way, is not negative. A visit that does neither leaves the slot as it is. A slot whose lag grew therefore idles until its window falls behind the new limit, and a slot never processes more than one chip a round. While a slot is in ``decode`` or ``drain``, the only field that another unit writes is its lag, which a push can change at the end of any cycle. The allocator writes the other fields only at the allocation of a free slot, and a freeing by the store names only a slot in ``copy``. The visited slot's state, grid, phase and chip are read in S0 and its other fields one stage before the stage that uses them, and none of them changes before its write-back. A slot that S0 finds ``free`` or in ``copy`` is left as it is, even if it is opened during the visit. Every lag that a visit uses, its own for the limit and the strength order and those of the other slots, is read in S1, in cycle ``T + 2 + n``. A push written at the end of cycle ``c`` is therefore seen by the visits of the round with ``n >= c - T - 1`` and by none before them. The other slots' fields are read in S1 too, apart from ``tracked``, which is read in S2. An allocation writes a slot's state, lag, grid, phase, chip and ``tracked`` in one cycle, and a slot that is ``free`` in S1 adds nothing to the visit, so a new slot is seen whole or not at all. The write-back between the two reads, in cycle ``T + 2 + n``, belongs to visit ``n - 11``, which is of another sector.

Chip energy
~~~~~~~~~~~

The chip energy ``E`` is the sum of the five samples ``ring_window[0]`` to ``ring_window[4]`` (samples ``w`` to ``w + 4``). The interference ``I`` is five times the energy that stronger slots of the sector have placed in the window, where a pulse of a slot puts a fifth of its chip energy into every sample that it covers. Every slot ``j`` of the visited slot ``i``'s sector with ``j != i``, state ``decode`` or ``drain`` and ``lag_j < lag_i`` contributes.

Write ``s_i - s_j = 5q + r`` with ``0 <= r <= 4``, using the tracked starts as they stand in S1. In hardware ``r = (phase_i - phase_j) mod 5`` and ``q`` is ``grid_i - grid_j``, less one when ``phase_i < phase_j``, taken as a signed 10-bit number. The window then starts ``r`` samples into chip ``k = chip_i + q`` of slot ``j``, so it overlaps ``5 - r`` samples of chip ``k`` and ``r`` samples of chip ``k + 1``, and

``I = sum over j of 8 x tracked_j x ((5 - r) x p_j(k) + r x p_j(k + 1))``.

``p_j(k)`` is 1 when slot ``j`` has a decided pulse on chip ``k``:

* 0 for ``k < 0``;
* for ``k <= 15``, 1 on chips 0, 2, 7 and 9 and 0 elsewhere;
* for ``k >= 16``, with ``b = (k - 16) div 2`` and ``n_j = (chip_j - 16) div 2`` decided bits: 0 when ``b >= n_j``, when ``n_j - 1 - b > 31``, or when ``uncertain_j`` is set and ``k > 127``; otherwise bit ``b`` of the message for even ``k`` and its inverse for odd ``k``. Bit ``b`` is ``message_j[n_j - 1 - b]``.

``chip_j``, the history (``message_j[31:0]``) and ``uncertain_j`` are read in one cycle, so they are always one snapshot. Because the lags of stronger slots are at least ``LAG_STEP`` shorter, every chip of a stronger slot that overlaps the window was decided at least one round earlier. Its ``tracked`` and tracked start can still change within the round. Visit ``n`` of slot ``i`` uses those of slot ``j`` as written back by visit ``m`` of ``j`` in the same round (cycle ``T + 13 + m``) when ``n >= m + 12``, that is, when ``i mod SLOTS_PER_SECTOR`` is at least ``j mod SLOTS_PER_SECTOR + 3``, and as they stood before that write-back otherwise. ``I``, and the isolation test of Tracking, which reads every other slot of the sector the same way, therefore depend on the slot numbers of ``i`` and ``j``. The 32-bit reach of the history covers the largest lag difference of 255 samples.

The residual ``R = 5E - I`` is kept as ``floor(R / 32)``, saturated to the signed 17-bit range, which holds every full-scale chip (``5E / 32`` at most 51,199). Below, ``R`` and ``residual`` mean this stored form.

Bit decision
~~~~~~~~~~~~

On the first chip of a bit (``chip`` even) the residual is stored in ``residual``. On the second chip (``chip`` odd) the bit ``b = (chip - 17) / 2`` is decided and shifted into ``message``:

* the bit is 1 when ``residual > R`` (signed), else 0;
* the margin is ``m = |residual - R|``;
* the bit is flagged when ``64 m < 5 x flag_fraction x tracked``, which is the rule that the energies differ by less than ``flag_fraction`` sixteenths of the amplitude, in the units of the stored fields.

A flagged bit gets the margin code ``c = m`` for ``m < 2``, else ``c = 2e + m[e - 1]`` with ``e = floor(log2 m)``. The code grows with ``m`` and fits six bits.

The flag list keeps the five flagged bits of smallest code in order of code, an earlier bit first among equal codes. A flagged bit is inserted after every entry whose code is less than or equal to its own when the list holds fewer than five entries or its code is less than the code of the fifth entry, which then falls out. Entries beyond the count are left undefined in the slot and read as zero in the copy words.

Bit 0 sets ``long`` to its value and ``uncertain`` to its flag. The chip counter then advances by one. The slot goes to ``drain`` when the counter reaches 128 with neither ``long`` nor ``uncertain`` set (a 56-bit message), and otherwise when it reaches 240. When chip 127 is decided with ``uncertain`` set, the short list takes the count and positions of the flag list as they stand after bit 55, so it holds only positions 0 to 55. An uncertain slot keeps its chips after 127 out of the pulse map.

Empty bits
~~~~~~~~~~

Every bit of a message holds exactly one pulse, about ``5 x tracked / 4`` in the units of ``R``. A bit is empty when the raw energy of both of its chips lies within an eighth of a pulse of zero, ``E < tracked``, which the first chip of a bit keeps in ``quiet``. ``empty`` counts the empty bits among bits 0 to 55, which every message has, and stops at ``EMPTY_LIMIT``. It is read as zero while ``chip`` is 16, like the flag count. A slot whose count has reached ``EMPTY_LIMIT`` holds no message. It is decoded, drained and released like any other slot, and its store copy marks the buffer (word 6, bit 0), so that the corrector drops its record (Store, Corrector and Output FIFO, Result).

The test never counts a bit of a message, because its pulse chip holds at least its own pulse, eight times the bound, and each chip of a low-confidence bit about four times the bound. Residuals are not used. Interference is subtracted with errors, and a stronger slot whose tracked amplitude is high, or whose window is a sample off, can cancel a weaker message's pulse to within a fraction of it, so a residual near zero does not show that a chip holds no pulse of the slot. A slot on silence counts its bits. A slot under the pulses that another slot of no message has decided on silence counts them too, because its raw energy is silence whatever is subtracted from it. A slot on energy that other slots explain counts only the bits whose chips are both quiet. It decodes that energy, and its record fails the CRC unless the bits form a codeword, which the corrector then delivers as a message. The all-zero word, which such a slot decodes where its residuals are near-equal, is the exception: the corrector takes it for no message (Store, Corrector and Output FIFO, Result).

Tracking
~~~~~~~~

A slot tracks the amplitude and the timing of its pulses from the pulse chip of every decided bit that is not flagged, the first chip for a 1 and the second chip for a 0, when that chip's window is isolated. A window is isolated when no other ``decode`` or ``drain`` slot of the sector, stronger or weaker, has a chip from -1 to 239 under it (``k`` of Chip energy), so that no known message adds energy to it. Lag order, swaps and the record keep the detection's ``amplitude``, which never changes.

The amplitude follows the residual ``P`` of the pulse chip as an exponential average with a gain of 5/32:

``tracked = tracked + floor((4P - 5 x tracked) / 32)``, saturated to 0 to 65,535.

A chip energy ``E`` gives ``P = 5E / 32`` and ``tracked = E / 8``, so the average settles where ``tracked = 4P / 5``, the pulse energy of the chip after interference.

A slot whose windows are never isolated keeps the amplitude of its detection, and a detection made of other messages' pulses can be far stronger than the energy that its slot later decides. Because energies add, a pulse can never be larger than the raw energy of the chips that hold it. Every decided bit whose first chip is quiet and whose second chip is not (see Empty bits) therefore sets

``tracked = floor(E2 / 4)`` when that is less than ``tracked``,

where ``E2`` is the raw energy of the second chip. This ceiling applies whether or not the bit is flagged or isolated, and it takes the place of the average for that bit. ``E2 / 4`` is twice the pulse that ``E2`` can hold, in the units of ``tracked``. A bit of a message whose amplitude is right has at least seven eighths of its pulse in the second chip when the first is quiet, split bits included, so the ceiling leaves it alone. Since ``E2`` is at least ``tracked``, one bit lowers ``tracked`` by at most a factor of four. The raw energy of the first chip is not kept, so a bit whose second chip is quiet sets no ceiling.

Timing uses the early-late difference ``e = ring_window[0] - ring_window[4]`` of an isolated chip window. Such a chip votes earlier when ``e > tracked`` and later when ``-e > tracked``, that is, when the edge samples differ by more than an eighth of the chip energy, and otherwise it does not vote. The vote of the first chip of a bit is kept in ``vote``. When the bit is decided and not flagged, the vote of its pulse chip moves the tracked start one sample earlier or later: ``phase`` steps down or up by one modulo 5, and ``grid`` by one when ``phase`` wraps. The next chip's window, and every interference that the slot causes after its write-back, use the moved start. A slot's window therefore moves by at most one sample a bit.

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
   * - ``read_slot``, ``list_slot``
     - out
     - slots whose fields are read in S9 and S10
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

At the start of a round every decoding slot's next window lies at least ``BASE_LAG + 15 x lag + 8`` samples behind ``N``, because it takes one chip a round. Once ``w + RELEASE_LAG <= N`` for the end ``w`` of a drained message, no slot of the sector will read a window that overlaps it, so it can leave the pulse map. Release is decided at a visit of a ``drain`` slot and written in its S12 cycle. A shadow slot becomes ``free`` and a carrier becomes ``copy``, so ``release_pending`` rises in the next cycle. In the cycle of ``copy_start`` every slot loads a select flop with ``copy_slot = x``. The select flops sit with their slots' fields. In the next cycle an AND-OR of the selected slot's fields is loaded into the copy register, 214 flops for the whole table, and the slot's fields are not read again. During the copy the store reads ``copy_word`` for ``copy_word_index`` in the same cycle, from the copy register through the word multiplexer, so neither a decode of ``copy_slot`` nor the slot select lies on the path to the store's write register. A slot named with ``copy_done`` or ``copy_drop`` is ``free`` from the next cycle, and its used bit is clear from the next cycle, so a grant in the cycle of the freeing sees it still used.

The timestamp in word 4 is rebuilt from the 12 stored bits and the time base ``N`` of the cycle of the read, as ``{N[31:12] - c, start}`` with ``c = 1`` when ``start > N[11:0]``. This is exact while ``N - start < 4096``. A slot is released about ``1200 + RELEASE_LAG`` samples after its start at the latest (a 112-bit message, one round of 5 samples), and its copy begins after at most ``SLOTS`` copies of ten cycles ahead of it in the store's queue, under 40 samples. The timestamp is therefore read at most about 1,630 samples after the start.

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
     - message bits 96 to 111 (zero for 56 bits); ``amplitude``
   * - 4
     - [31:0]
     - the 32-bit start (timestamp)
   * - 5
     - [31:30], [29:26], [25], [24], [23:21], [20:0]
     - sector; slot within the sector; ``long``; ``uncertain``; flag count; positions 0, 1 and 2 of the flag list
   * - 6
     - [31:18], [17:15], [14:1], [0]
     - positions 3 and 4; short count; short positions 0 and 1 (7 bits each, the top bit zero); no message, ``empty`` at ``EMPTY_LIMIT``
   * - 7
     - [31:11], [10:0]
     - short positions 2, 3 and 4 (7 bits each); zero

Slot table
----------

The slot table holds every slot's fields but ``start``, ``shadow`` and ``carrier`` in flops. Each slot has six ``sqr_clock_gate`` instances, whose ``test_enable`` is ``scan_en``, one for each group of fields that is written together, so that no field needs a hold multiplexer.

.. list-table::
   :header-rows: 1
   :widths: 18 34 48

   * - Gate
     - Opens at
     - Fields
   * - allocation
     - allocation
     - ``amplitude``
   * - grid
     - allocation or a write-back that moves the window
     - ``grid``, ``phase``
   * - tracker
     - allocation or write-back
     - ``chip``, ``tracked``, ``vote``, ``residual``, ``quiet``, ``long``, ``uncertain``, flag count, ``empty``
   * - flag
     - write-back that inserts a flag
     - flag positions and codes
   * - short
     - write-back of chip 127 of an uncertain slot
     - short count and positions
   * - message
     - write-back that shifts a bit
     - ``message``

The copy register is clocked through one more gate, shared by the whole table and opened in the cycle after ``copy_start``. It is not reset, because the store's write enable qualifies every word taken from it.

``state`` and ``lag`` are on the ungated clock. Allocation writes ``state = decode``, ``lag``, the allocator's fields, ``chip = 16``, ``tracked = amplitude`` and no vote. The other tracker fields take no value at allocation, because each is written before it is read. The flag count and ``empty`` are read as zero by the bit assigner while ``chip`` is 16, so the first write-back clears them. List entries beyond their count are not cleared, so the copy words mask them, and the short count reads as zero unless ``uncertain`` is set.

.. list-table::
   :header-rows: 1
   :widths: 34 8 58

   * - Port
     - Dir
     - Function
   * - ``scan_en``
     - in
     - test enable of the slot clock gates
   * - ``sample_index`` [31:0]
     - in
     - time base, for the timestamp
   * - ``alloc_*``, ``lag_update``, ``lag_value``
     - in
     - from the allocator
   * - ``slot_start``, ``slot_shadow_role``
     - in
     - ``start`` and ``shadow`` from the allocator
   * - ``writeback_valid``, ``writeback_slot``
     - in
     - write-back of one visit
   * - ``writeback_chip``, ``writeback_tracked``, ``writeback_vote``, ``writeback_residual``, ``writeback_quiet``, ``writeback_long``, ``writeback_uncertain``, ``writeback_flag_count``, ``writeback_empty_count``
     - in
     - new values of the tracker fields
   * - ``writeback_move``, ``writeback_grid``, ``writeback_phase``
     - in
     - move the window
   * - ``writeback_shift``, ``writeback_bit``
     - in
     - shift a decided bit into the message
   * - ``writeback_insert``, ``writeback_flag_position``, ``writeback_flag_code``
     - in
     - write the new flag list
   * - ``writeback_freeze``, ``writeback_short_count``, ``writeback_short_position``
     - in
     - write the short list
   * - ``writeback_drain``, ``writeback_release``
     - in
     - state changes from ``decode`` and ``drain``
   * - ``slot_open``, ``slot_drain``, ``slot_shadow`` [SLOTS-1:0]
     - out
     - state of each slot; ``shadow`` of each open slot
   * - ``slot_free`` [SLOTS-1:0]
     - out
     - the slot is freed at the end of this cycle, to the allocator
   * - ``slot_amplitude``, ``slot_tracked``, ``slot_lag``, ``slot_grid``, ``slot_phase``, ``slot_chip``, ``slot_uncertain``
     - out
     - fields of every slot
   * - ``slot_history`` [SLOTS-1:0][31:0]
     - out
     - ``message[31:0]`` of every slot
   * - ``read_slot``, ``read_residual``, ``read_tracked``, ``read_vote``, ``read_quiet``
     - in, out
     - fields of one slot for S9
   * - ``list_slot``, ``list_long``, ``list_uncertain``, ``list_chip``, ``list_grid``, ``list_phase``, ``list_flag_count``, ``list_flag_position``, ``list_flag_code``, ``list_empty_count``
     - in, out
     - fields of one slot for S10
   * - ``release_pending``, ``copy_start``, ``copy_slot``, ``copy_word_index``, ``copy_word``, ``copy_done``, ``copy_drop``
     - out, in
     - store copy, as in the Back end section; ``copy_active`` is not needed

Timing for verification
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Event
     - Seen
   * - ``det_valid`` and ``det_ready`` high in cycle h
     - granted in cycle t, from h + 1 to h + 4; ``det_ready`` of the sector high again from t + 1
   * - grant in cycle t
     - the slot is used (a later grant sees it) from t + 1; ``ev_*`` pulses, ``alloc_valid`` and lag pushes at t + 3; slot open in the slot view (``slot_open``, ``SLOT_OPEN``) and its role in ``slot_shadow`` from t + 4, a carrier that it makes a shadow shown from t + 3; a rejected slot, or the reserved slot of a takeover, is free for grants from t + 3; next grant at t + 1, or at t + 4 when the grant at t + 1 takes a slot over, and a taken-over slot shows its new ``start`` from t + 4
   * - tick (``sample_valid``, index 4 mod 5) in cycle T
     - window requests at ``T + 3 + n``, write-backs at ``T + 13 + n``, ``round_done`` at ``T + 12 + SLOTS``
   * - release written in cycle u
     - ``release_pending`` high from u + 1; a shadow slot free from u + 1
   * - ``copy_done`` or ``copy_drop`` in cycle v
     - slot free from v + 1

Limits
------

Tracking has no bound of its own, so noise can walk a weak slot's window by up to one sample a bit. The record's timestamp is the detection's start, not the tracked one. A detection must be granted before its first data window, ``start + 80 + BASE_LAG + 15 L``, is eligible, or the slot starts behind its lag and a weaker slot may decide an overlapping bit before it. A detection is granted one cycle after its handshake at the earliest, and grants are one a cycle, so it waits at most three more cycles for the others, and one cycle more for each takeover among them. Two different squitters in adjacent sectors whose starts differ by at most one sample are taken for one message, and only the stronger is delivered. A squitter whose detection joins the group of another message's copy is therefore delivered only if it is the group's strongest detection.

The takeover tells a start formed by other energy from a message only by the edges in chips 4 and 5 on the grid of an open slot. When either of the two starts is suspect, the stronger takes the slot, also when it is the suspect one. A message whose detection is followed within one bit by a suspect start more than twice as strong therefore loses its slot, and so does a real squitter whose chip 4 or 5 holds an isolated data pulse of a slot on its grid, when a squitter more than twice as strong follows it within one bit. A false start off every grid, or one on a grid whose chips 4 and 5 show no edges, such as one made of the data of a message without a slot, is kept beside the message, and one that is released after the message's own start, or that is at most twice as weak, is not replaced.

The amplitude ceiling acts only where a quiet first chip is followed by a second chip under half a tracked pulse. A slot of no message whose decided pulses hold more than half of its amplitude, or whose bits have their energy in the first chip, keeps its amplitude and can still cancel the pulses of a weaker message under it.

The empty-bit test needs a quiet floor. A chip of noise is empty only while its energy is less than an eighth of the slot's pulse, so silence is counted only in a slot whose pulse is more than eight times a chip of noise. A slot of no message with a lower amplitude counts few empty bits, and its bits decided on noise then rarely pass the CRC. A slot of no message on energy that other slots explain counts no empty bit where a message's pulse is under it, so with ``DELIVER_FAILED`` set its failed record leaves. Its record passes the CRC when its bits form a codeword other than the all-zero word, as with a message decoded a bit late (a 56-bit codeword that ends in 0, shifted right by one bit, is again a codeword).
