Interface
=========

Homam-SQR takes four sectors of 16-bit magnitude samples at 10 MSPS, resolves overlapping 1090 MHz squitters and delivers each message as an eight-word record on a 32-bit AXI4-Stream master. A 32-bit AXI4-Lite slave holds the control and status registers. This document gives what is seen at the ports and in the registers, which is enough to verify the block from outside. The algorithms behind it are in the Specification.

Ports
-----

All ports are active high unless the name ends in ``_n``.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk_core``
     - in
     -
     - 120 MHz core clock, 12 times the sample rate
   * - ``clk_ctl``
     - in
     -
     - 60 MHz control clock, a synchronous divide-by-2 of ``clk_core`` made outside the block
   * - ``clk_adc``
     - in
     -
     - 10 MHz sample clock, forwarded with the samples, asynchronous
   * - ``clk_sys``
     - in
     -
     - 100 MHz host clock, asynchronous
   * - ``rst_core_n``
     - in
     - ``clk_ctl``
     - core reset, sampled
   * - ``rst_ctl_n``
     - in
     - ``clk_ctl``
     - control reset, sampled
   * - ``rst_adc_n``
     - in
     - async
     - sample-capture reset
   * - ``rst_sys_n``
     - in
     - async
     - stream reset
   * - ``adc_mag0`` .. ``adc_mag3`` [15:0]
     - in
     - ``clk_adc``
     - unsigned magnitude of sectors 0 to 3, valid 45 ns after the rising edge of ``clk_adc`` and captured on the next rising edge
   * - ``s_axil_*``
     - 
     - ``clk_ctl``
     - AXI4-Lite slave, 12-bit byte address, 32-bit data, no ``prot`` signals
   * - ``m_axis_tdata`` [31:0], ``m_axis_tvalid``, ``m_axis_tready``, ``m_axis_tlast``
     - 
     - ``clk_sys``
     - AXI4-Stream master of records
   * - ``scan_clk``
     - in
     -
     - 25 MHz scan shift clock
   * - ``test_mode``
     - in
     - static
     - selects ``scan_clk`` at every clock root and holds every reset inactive
   * - ``scan_en``
     - in
     - ``scan_clk``
     - shift enable; also holds every clock gate open
   * - ``scan_in`` [7:0], ``scan_out`` [7:0]
     - 
     - ``scan_clk``
     - eight scan chains

In functional use ``test_mode``, ``scan_en`` and ``scan_in`` are held low.

Samples
-------

Each rising edge of ``clk_adc`` captures one sample set (one magnitude a sector) that was launched by the previous rising edge. Sample sets are numbered from 0, the first set that reaches the core after the core reset ends. This number is the block's time base: the timestamp of a record is the number of the set that holds the first sample of the message's preamble. A set reaches the core 125.0 to 141.7 ns after the ``clk_adc`` edge that captures it. ``TIMESTAMP`` takes the set's number at that ``clk_core`` edge, and ``SAMPLES`` counts the set one ``clk_core`` edge later. Two reads that are meant to see the same set must therefore both be accepted between arrivals. A squitter occupies 1,200 samples for 112 bits and 640 for 56 bits, preamble included.

Records
-------

Every message leaves as eight words, with ``m_axis_tlast`` on the eighth. Words within a record and records within the stream are never interleaved, and a record is never cut short. Records leave in the order in which their messages were released. A message is released in the first bit-assigner round whose newest sample is at least 383 samples past the end of the message (its tracked start plus 640 or 1,200 samples), whatever its slot's lag, and messages released in one round leave in the order of their slots' visits.

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Word
     - Bits
     - Content
   * - 0
     - [31:28]
     - 4'hA, record marker
   * -
     - [27:26]
     - sector
   * -
     - [25:22]
     - slot within the sector
   * -
     - [21]
     - long: the message is 112 bits (else 56)
   * -
     - [20]
     - CRC correct
   * -
     - [19]
     - corrected: bits were flipped to make the CRC correct
   * -
     - [18:16]
     - number of bits flipped
   * -
     - [15:0]
     - sequence number, records written since the core reset, modulo 65,536
   * - 1
     - [31:0]
     - timestamp, the sample set of the first preamble sample
   * - 2
     - [31:16]
     - amplitude: the detection's preamble pulse chip energy, as the Correlator section estimates it, divided by 8 and saturated
   * -
     - [15:13]
     - number of low-confidence bits considered for the length used
   * -
     - [12:0]
     - zero
   * - 3
     - [31:0]
     - message bits 0 to 31, bit 0 (the first transmitted) at [31]
   * - 4
     - [31:0]
     - message bits 32 to 63
   * - 5
     - [31:0]
     - message bits 64 to 95
   * - 6
     - [31:16]
     - message bits 96 to 111; zero for a 56-bit message, as are bits 56 to 95
   * -
     - [15:0]
     - zero
   * - 7
     - [31:24]
     - syndrome trials used
   * -
     - [23:0]
     - final CRC syndrome, zero when the CRC is correct

A record whose CRC is still wrong after the search is dropped and counted, unless ``CTRL.DELIVER_FAILED`` is set. It then leaves with bit 20 of word 0 clear and the message as it was decided. A shadow slot, which decodes the copy of a message seen through the overlap of two adjacent sectors, writes no record, so each message leaves once. A detection is taken as such a copy when an open slot of an adjacent sector starts within one sample of it and within ``DUP_WINDOW``, because every sector is sampled on the same edge. With ``DUP_WINDOW`` at 0 only the same start counts, so a squitter detected one sample apart in two sectors leaves twice. Opposite sectors (0 and 2, 1 and 3) are never compared. Detections linked in this way, directly or through other copies, form a group, and only the group's strongest detection is delivered, whatever the order of their grants. Of two detections with equal amplitudes the one in the lower slot (``s * SLOTS_PER_SECTOR + i``) is taken as the stronger. A carrier that loses its record to a later detection becomes a shadow. Two different squitters in adjacent sectors that start within one sample of each other are therefore taken for one message, and only the stronger is delivered. A different squitter that joins a group through a copy of another message is not delivered unless it is the group's strongest detection, as when its start is within one sample of a weaker copy of a stronger message in the next sector.

A slot in which the raw energy of both chips of at least 36 of the first 56 bits is below an eighth of its pulse is taken to hold no message (Decoder, Empty bits), because a slot on silence decodes the all-zero word, whose CRC is correct. A word that is all zero after the search is taken for no message too, since no transponder sends it, and a slot of no message on other messages' energy can decode it. Either record is counted as failed and dropped, whether or not ``DELIVER_FAILED`` is set. A slot of no message whose bits hold other messages' pulses otherwise leaves as any other record: it is dropped as failed, or delivered with bit 20 clear when ``DELIVER_FAILED`` is set, unless its bits form another codeword.

Registers
---------

Registers are 32 bits wide at word-aligned byte addresses, and address bits [1:0] are ignored. Byte strobes are honoured on read-write registers. Reads of unused bits return zero. A read of an unmapped address returns zero with SLVERR, and a write to an unmapped address or a read-only register changes nothing and returns SLVERR. Every other access returns OKAY. The transfer timing is given in the Control section.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 14 50

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ``ID``
     - RO
     - 0x53515201
     - block identifier
   * - 0x004
     - ``CONFIG``
     - RO
     -
     - [7:0] slots per sector, [15:8] sectors (4), [23:16] store buffers (64), [31:24] FIFO records (32)
   * - 0x008
     - ``CTRL``
     - RW
     - 0x1
     - [0] ENABLE: detection on; [1] DELIVER_FAILED: deliver records whose CRC stays wrong
   * - 0x00C
     - ``STATUS``
     - RO
     -
     - [6:0] store buffers in use, [21:16] FIFO records in use (core side)
   * - 0x010
     - ``SLOT_OPEN``
     - RO
     -
     - bit ``s * SLOTS_PER_SECTOR + i`` is set while slot i of sector s is open
   * - 0x014
     - ``SLOT_SHADOW``
     - RO
     -
     - the same bits, set while the open slot is a shadow
   * - 0x020
     - ``DET_RATIO``
     - RW
     - 12
     - [7:0] detection threshold over the noise floor, in quarters
   * - 0x024
     - ``DET_MIN``
     - RW
     - 400
     - [18:0] least chip energy of a preamble pulse
   * - 0x028
     - ``FLAG_FRACTION``
     - RW
     - 4
     - [3:0] a bit is low-confidence when its two chip energies differ by less than this many sixteenths of the amplitude
   * - 0x02C
     - ``DUP_WINDOW``
     - RW
     - 4
     - [3:0] greatest start difference, in samples, of two detections of one message
   * - 0x030
     - ``CLEAR``
     - WO
     -
     - write 1 to [0] to clear the counters, [1] the sticky bits, [2] ``ROUND_MAX``; reads zero
   * - 0x040 + 4n
     - ``COUNT[n]``
     - RO
     - 0
     - event counters, 32 bits, wrapping, table below
   * - 0x080
     - ``STICKY``
     - RO
     - 0
     - [0] store full, [1] FIFO full, [2] no free slot, [3] lag limit reached, set with each event of ``STORE_DROPS``, ``FIFO_WAIT``, ``NO_SLOT`` and ``LAG_REJECTS``. Bit 0 is set by a dropped message, not by 64 buffers in use. Bit 1 is set again in every cycle in which a finished record waits, so a clear while one waits reads 1
   * - 0x084
     - ``ROUND_MAX``
     - RO
     - 0
     - [15:0] longest bit-assigner round since the last clear, in ``clk_core`` cycles
   * - 0x088
     - ``TIMESTAMP``
     - RO
     - 0
     - number of the newest sample set
   * - 0x090 + 4s
     - ``NOISE[s]``
     - RO
     -
     - [15:0] noise floor of sector s. A floor update writes twice, in consecutive ``clk_core`` cycles, and a read that samples it between the two writes returns an intermediate value, no greater than the old or the new floor (Preamble correlator, Noise floor)

.. list-table:: Event counters
   :header-rows: 1
   :widths: 8 24 68

   * - n
     - Name
     - Counts
   * - 0
     - ``SAMPLES``
     - sample sets received
   * - 1
     - ``DETECTIONS``
     - detections granted by the slot allocator
   * - 2
     - ``DUPLICATES``
     - detections dropped as a copy of an open slot of their own sector, and slots' detections replaced by a stronger one up to one bit later
   * - 3
     - ``SHADOWS``
     - slots that became shadows: each slot opened as a shadow, and each carrier when it becomes one
   * - 4
     - ``NO_SLOT``
     - detections dropped for want of a free slot
   * - 5
     - ``LAG_REJECTS``
     - detections dropped because a slot's lag would pass its limit
   * - 6
     - ``RELEASED``
     - messages released by the bit assigner, shadows excepted
   * - 7
     - ``STORE_DROPS``
     - released messages dropped because every store buffer was full
   * - 8
     - ``RECORDS_OK``
     - records whose CRC was correct as decided
   * - 9
     - ``RECORDS_CORRECTED``
     - records whose CRC was made correct by flipping low-confidence bits
   * - 10
     - ``RECORDS_FAILED``
     - records whose CRC stayed wrong, and records of slots taken to hold no message
   * - 11
     - ``FIFO_WAIT``
     - ``clk_core`` cycles in which a finished record waited for FIFO space

Every granted detection is counted in ``DUPLICATES``, ``NO_SLOT`` or ``LAG_REJECTS``, or opens a slot, and every opened slot is released once, as a carrier (``RELEASED``) or as a shadow, which ``SHADOWS`` counted once. One opening can make two shadows, one for each group that it joins. Once traffic has ended and every slot is free, ``DETECTIONS = DUPLICATES + NO_SLOT + LAG_REJECTS + RELEASED + SHADOWS``. Each released message is counted once more, in ``STORE_DROPS`` or in one of the three record counters, so once no message is in flight ``RELEASED`` equals ``STORE_DROPS + RECORDS_OK + RECORDS_CORRECTED + RECORDS_FAILED``.

Counters and sticky bits live in the ``clk_core`` domain beside their events. Each counts every event, including events on consecutive ``clk_core`` cycles and in either ``clk_core`` cycle of a ``clk_ctl`` period. A read returns the value at the ``clk_ctl`` edge that samples it. A write to ``CLEAR`` reaches the core as a single ``clk_core`` pulse.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - AXI4-Lite write and read accepted in the same cycle on one register
     - the read returns the value before the write
   * - AXI4-Lite write and read both pending
     - both are accepted together; the write address and data are taken only together
   * - ``CLEAR`` and an event in the same ``clk_core`` cycle
     - the clear takes effect and the event is counted after it, so the counter reads 1 (a sticky bit reads 1)
   * - allocation and release of one slot
     - a slot is free again only after its eighth store write, or at release when it is a shadow or its message is dropped; a detection in the cycle of the freeing sees the slot still taken
   * - two detections in one cycle
     - granted one a cycle, round robin over the sectors; each grant sees every slot marked by the grants before it, and which detection of a group of copies carries its record does not depend on the order (Records)
   * - ring-buffer write and read of one word
     - they never meet, because a read is at most ``BASE_LAG + 255`` samples behind the newest sample and the ring holds 2,048
   * - store write and read of one buffer
     - a buffer belongs to the copy until its eighth word and then to the corrector, so the two ports never meet on one address
   * - output FIFO write and read of one record
     - the read side reads only records that the write pointer, published a whole record at a time, has passed

Resets
------

Each reset is synchronised inside the block and held inactive while ``test_mode`` is high. ``rst_core_n`` and ``rst_ctl_n`` are sampled, so they assert and release on a clock edge. ``rst_adc_n`` and ``rst_sys_n`` assert at once in their own domains and release after two edges. Their copies in ``clk_core`` are sampled. Every reset may be asserted at any time, alone or with others.

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Reset
     - Least length
     - Effect alone
   * - ``rst_core_n``
     - 400 ns
     - The control port stops accepting transfers, and one ``clk_core`` cycle later all ``clk_core`` logic is cleared: slots, counters, sticky bits, the time base, the store and the corrector. The sample crossing is cleared on both sides. A record being written to the output FIFO is abandoned, and records already published still leave in full. The registers keep their values. The control port accepts transfers again from the second ``clk_ctl`` cycle after the core leaves reset.
   * - ``rst_ctl_n``
     - 100 ns
     - The AXI4-Lite slave and the read-write registers return to their reset values while the core runs on. The read-write registers and the clear strobes change on the ``clk_ctl`` edge after the sampled copy falls, as a write changes them. A transfer in progress is lost without a response.
   * - ``rst_adc_n``
     - 400 ns
     - Sample capture and the sample crossing are cleared. No samples reach the core until it ends, and the time base stops meanwhile.
   * - ``rst_sys_n``
     - 100 ns
     - The stream master and both sides of the output FIFO are cleared, and the records in it are lost. ``m_axis_tvalid`` is low while the reset is asserted. The corrector drops the record that it is writing and waits until the reset has ended in ``clk_core``.

The least lengths cover the slowest clock that each reset must reach: ``rst_core_n`` and ``rst_adc_n`` must be seen by ``clk_adc`` on both sides of the sample crossing, and ``rst_ctl_n`` and ``rst_sys_n`` by two edges of ``clk_ctl`` and ``clk_core``. No port accepts a transfer while the logic behind it is in reset: ``m_axis_tvalid`` stays low while ``rst_sys_n`` is asserted, and the AXI4-Lite ready outputs stay low while the ``clk_ctl`` copy of ``rst_ctl_n`` or ``rst_core_n`` is asserted. Because those copies are sampled through two stages, a ready output can still be high in the two ``clk_ctl`` cycles after the pin falls, while the logic behind the port is not yet in reset.
