Homam-SQR Specification
=======================

Homam-SQR is the overlapping-squitter resolver of a four-sector 1090 MHz ground receiver. Each sector delivers 16-bit magnitude samples at 10 MSPS. A preamble correlator in each sector finds squitters, a slot allocator opens a message slot for each, and one bit-assigner engine decodes every open slot chip by chip, splitting the pulse energy of overlapping messages between their slots by amplitude and timing. A corrector checks the Mode S CRC-24, repairs up to five low-confidence bits and sends each message as an eight-word record on AXI4-Stream. Control and status registers sit on AXI4-Lite.

The block is one flat implementation level, ``homam_sqr``, in IHP SG13G2 at 120 MHz. It holds six SRAM macros and about 31,000 placed cells. What is seen at the ports and in the registers is given in the Interface document. The units are specified in the sections listed at the end.

.. toctree::
   :maxdepth: 1

   interface
   units/frontend
   units/correlator
   units/decoder
   units/backend
   units/control
   skew_schedule
   integration
   design_review

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 12 16 58

   * - Clock
     - Period
     - Source
     - Logic
   * - ``clk_core``
     - 8.333 ns
     - chip PLL
     - correlators, ring buffers, allocator, slot table, bit assigner, store, corrector, statistics, write side of the output FIFO, read side of the sample crossing
   * - ``clk_ctl``
     - 16.666 ns
     - chip divider
     - AXI4-Lite slave and control registers
   * - ``clk_adc``
     - 100 ns
     - front end
     - sample capture, write side of the sample crossing
   * - ``clk_sys``
     - 10 ns
     - host fabric
     - read side of the output FIFO, AXI4-Stream master
   * - ``scan_clk``
     - 40 ns
     - test controller
     - every register in shift mode

``clk_ctl`` is a divide-by-2 of ``clk_core`` made outside the block, so its rising edges fall on every other ``clk_core`` rising edge, delayed by the divider's clock-to-output. Paths between the two are timed as single-cycle synchronous paths and need no synchroniser. The constraints give ``clk_ctl`` a source latency window for that delay (0.34 to 0.42 ns at the slow corner, 0.16 to 0.19 ns at the fast one), and its tree is matched to the ``clk_core`` tree with buffers, not delay cells, so that the match holds at both corners. ``clk_adc`` and ``clk_sys`` are asynchronous to everything else.

There are two modes. In ``func`` every functional clock runs and ``test_mode`` and ``scan_en`` are low. In ``shift`` both are high: a clock multiplexer at the root of each functional tree selects ``scan_clk``, every clock gate is held open by its test enable, every reset is held inactive, and the eight scan chains shift.

Resets
------

Each reset port has its own synchroniser in every domain that it clears, and every synchroniser output is held inactive in test mode.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Port
     - Copies
     - Clears
   * - ``rst_core_n``
     - ``clk_ctl`` (sampled, two stages), then ``clk_core`` (one stage behind the ``clk_ctl`` copy), ``clk_adc`` (asynchronous assertion)
     - all ``clk_core`` logic except the output FIFO's published record pointer; the write side of the sample crossing; blocks the AXI4-Lite port
   * - ``rst_ctl_n``
     - ``clk_ctl`` (sampled, two stages)
     - the AXI4-Lite slave and the control registers
   * - ``rst_adc_n``
     - ``clk_adc`` (asynchronous assertion), ``clk_core`` (sampled, two stages)
     - sample capture and both sides of the sample crossing
   * - ``rst_sys_n``
     - ``clk_sys`` (asynchronous assertion), ``clk_core`` (sampled, two stages)
     - the stream master, both sides of the output FIFO, the corrector's current record

``rst_core_n`` and ``rst_ctl_n`` are sampled because their registers feed each other over timed paths with no synchroniser, and an untimed assertion could leave a register on the far side metastable. The copies of ``rst_adc_n`` and ``rst_sys_n`` in ``clk_core`` are sampled for the same reason, because they clear registers whose outputs reach ``clk_core`` logic that keeps running. The read-write registers and clear strobes, whose outputs reach ``clk_core`` logic that a control reset leaves running, take that reset synchronously, so their reset values reach the core over the same timed paths as a write; their clear-to-output arcs were too slow for the next ``clk_core`` edge at the slow corner. The core copy of ``rst_core_n`` is taken from the ``clk_ctl`` copy, so the control port is blocked before the core enters reset and a register read never returns a value from logic in reset. The least length of each reset and its effect alone are given in the Interface document.

Data flow
---------

A sample set crosses from ``clk_adc`` into ``clk_core`` every 12 cycles on average (11 to 13, with the synchroniser's phase) and is numbered by the time base. Each sector's sample goes to its correlator and to its ring buffer. The correlator scores a preamble at every sample phase and hands a detection (sector, start, amplitude, and whether the start lies on the chip grid of an open slot) to the slot allocator. The allocator grants one detection a cycle and either drops it as a duplicate or opens the lowest free slot of the sector. A much stronger detection that starts just after a young slot of its sector takes that slot over instead when either start lies on the grid of an open slot, so the slot restarts on the stronger start and the earlier detection counts as the duplicate. Two such starts that both lie off every grid keep a slot each (Decoder, Slot allocator). Copies seen through the overlap of two adjacent sectors form a group, whose strongest detection carries the record while the others decode as shadow slots.

The bit assigner works behind the newest sample by a base lag of 120 samples, longer than a preamble plus the detection latency, so that every message whose pulses overlap a chip has a slot before that chip is decided. Each slot works a further lag behind every stronger slot of its sector, so that a weaker slot decides a bit only after every stronger slot has decided and posted all of its pulses that overlap it. Each round, started by a chip tick every fifth sample, visits every slot once. A visit reads the slot's five-sample chip window from the ring buffer, subtracts the energy that stronger slots have placed there, updates the slot's timing and, on the second chip of a bit, decides the bit, marks it low-confidence when its two chip energies are close and counts it as empty when the raw energy of both chips is close to zero. When the first chip of a bit is quiet, the slot's tracked amplitude is also held to twice the pulse that the raw energy of the second chip can hold, which lowers what a slot whose detection held other messages' energy subtracts from a weaker message under it (Decoder, Bit assigner).

A released slot's message is copied into a store buffer in eight writes. The corrector reads each buffer in order, computes the CRC syndrome, searches the low-confidence bits in Gray-code order, one trial a cycle, and writes the record to the output FIFO, which publishes whole records to ``clk_sys``. A slot with at least 36 of its first 56 bits empty holds no message, and so does a word that is all zero after the search. The records of both are dropped.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 16 30 30 24

   * - Instance
     - Macro
     - Use
     - Access
   * - ``g_sector[0..3].u_ring``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 2,048 samples (204.8 us) a sector, four to a word
     - single port, ``clk_core``: a read pair for a visit, then a write slot, in each four-cycle frame
   * - ``u_store``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 64 buffers of eight words
     - A writes, B reads, both ``clk_core``; a buffer belongs to the copy until its eighth word, then to the corrector
   * - ``u_out_fifo``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 32 records of eight words
     - A writes on ``clk_core``, B reads on ``clk_sys``, only records that the published write pointer has passed

Every ``A_DLY`` and ``B_DLY`` is tied high and every BIST input is inactive, as the macro datasheets require. The two-port macros have no collision logic, so ownership, not timing, keeps a read from meeting a write on one address. Every read is captured into flops with no logic between ``DOUT`` and ``D``.

The ring holds 2,048 samples. A slot reads at most ``BASE_LAG`` + 255 = 375 samples behind the newest sample, and a 112-bit message spans 1,200, so the oldest sample that a slot still needs is at most 1,575 samples old and the word being written is never the word being read.

Cycle budgets
-------------

.. list-table::
   :header-rows: 1
   :widths: 24 28 48

   * - Item
     - Limit
     - Design
   * - assigner round
     - 60 cycles, the chip period
     - ``4 x SLOTS_PER_SECTOR`` visits plus the pipeline depth, started by a tick every fifth sample (at least 55 cycles apart)
   * - ring port
     - 16 reads and 2 writes a sector a round
     - one read pair in each four-cycle frame; a packed word waits at most four cycles for its write
   * - store port A
     - eight writes a released slot
     - a slot is not reallocated until its copy ends
   * - corrector
     - one message every 64 cycles, worst-case search included
     - 8 reads, 5 position look-ups and up to 31 trials (30 for an uncertain length), with the next buffer's reads and the last record's FIFO writes overlapping the search
   * - output FIFO
     - 8 words a record
     - drained at one word a ``clk_sys`` cycle; the corrector waits while no whole record is free

The testbench's workload measures the longest round (``FIGURE round_cycles``) and the mean interval between records at the stream during a backlog of 32 messages with five low-confidence bits each (``FIGURE retire_cycles``).

Timing-critical loops
---------------------

Two single-register loops close in one ``clk_core`` cycle, so skew cannot help them. Slot grant-and-mark grants one of four detections, compares its start with the start of every open slot in its own and the two adjacent sectors, picks the lowest free slot of its sector and sets its valid bit and start. The syndrome trial selects one of five 24-bit position syndromes, XORs it into the running syndrome and tests for zero. Each must show at least 1.0 ns of setup slack at placement, at the slow corner, with scan flops, OCV and uncertainty.

Crossings
---------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Crossing
     - Scheme
   * - samples, ``clk_adc`` to ``clk_core``
     - four-entry FIFO, Gray pointers through ``sqr_sync``, data words held in flops until the synchronised pointer shows them
   * - records, ``clk_core`` to ``clk_sys``
     - Gray record pointers through ``sqr_sync`` both ways, data through the two-port SRAM
   * - ``clk_ctl`` and ``clk_core``
     - related clocks, timed single-cycle paths
   * - resets
     - ``sqr_reset_sync`` in each domain that a reset clears

Nothing passes directly between ``clk_ctl`` and ``clk_adc`` or ``clk_sys``. Their status is counted in ``clk_core``, beside each event, because a one-cycle ``clk_core`` event can fall between two ``clk_ctl`` edges.

Test
----

Scan flops are swapped in before the power grid is built and stitched by location after global placement into eight chains of about equal length, shifted by ``scan_clk`` at 25 MHz. A chain stays in one clock tree where it can. Where it passes between trees it gets a lockup latch (``sg13g2_dllrq_1``). No chain ends on a synchroniser's first stage, and no synchroniser's first stage feeds a lockup latch: the stitch moves a stage that would end a tree's part of a chain ahead of the flop before it, which is in the same tree. The timing ECO checks the same rule again and counts what it moves. A scan-shift simulation flushes a pattern through every chain of the routed netlist.

Floorplan
---------

The outline is an L: a rectangle W by H with W = 1.4 H, less a notch of 0.35 W by 0.40 H at the north-east corner, where the receiver's front end sits. The long leg is the south band, W by 0.6 H, and the short leg the north-west block, 0.65 W by 0.4 H. The L's area is 0.86 W H. Its size was derived once, from the netlist of the RTL freeze (commit 4bca67b) at a starting utilisation of 52%: that netlist's standard cells with scan flops, 1,830,535 um2, and its macros, 847,326 um2, over the L-shaped core. On the site (0.48 um) and row (3.78 um) grid this gives the following outline, which the floorplan holds as constants, so that a later netlist does not move it. The floorplan check reports each netlist's utilisation of the fixed core, which must stay within the placement density of 60%.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Width (um)
     - Height (um)
   * - die, bounding box
     - 2926.08
     - 2097.90
   * - core, bounding box, 15.36 um and 15.12 um inside the die
     - 2895.36
     - 2067.66
   * - notch, at the north-east corner of die and core
     - 1013.28
     - 827.82

The die's bounding box is 6,138,623 um2, and the L-shaped core 5,147,807 um2.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Region
     - Contents
   * - long leg, west end
     - the four ring-buffer strips (784 by 191 um each), stacked in pairs that face a shared channel of about 130 um holding the two sectors' packers, read-capture flops, tie cells and hold cells; the channels open east
   * - long leg, middle
     - slot table and bit assigner, east of the ring channels
   * - elbow and notch inner corner
     - sample capture and crossing, allocator beside it
   * - short leg
     - the four correlators, each near its sector's pins, and the scan ports
   * - long leg, east end
     - store and output FIFO with their pins facing a shared channel of about 180 um, the corrector in that channel, the stream master at the south edge
   * - south edge, middle
     - control registers beside the AXI4-Lite pins

Sample inputs and ``clk_adc`` enter on the notch's two inner edges: sectors 0 and 1 on the vertical edge, 2 and 3 on the horizontal one, ``clk_adc`` and ``rst_adc_n`` at the inner corner. ``clk_core``, ``clk_ctl`` and their resets enter on the vertical edge just above sector 1's samples, because the notch's inner corner is the point of the block's edge nearest the centroid of the ``clk_core`` sinks. Both AXI ports sit on the south edge. Signals use Metal1 to Metal5. The block's grid uses Metal1 followpins, horizontal Metal5 straps across the core and over every SRAM, joining its upright Metal4 supply pins, and vertical TopMetal1 straps, which are the block's supply pins. TopMetal2 is left to the chip, and the notch carries no grid.

Clock tree and skew schedule
----------------------------

``clk_core``'s root multiplexer is placed beside its pin and fixed there, and a trunk of ``sg13g2_buf_16`` cells, one every 800 um, runs from it towards the centroid of the sinks. Its last buffer is placed where the longest wire from the buffer before it to a top-level buffer is shortest. The tree below the trunk is built by the flow's own script rather than the tree builder, because the builder splits its upper levels in two, though the fanout limit allows eight, and pads every branch to the deepest with delay buffers. Every ``clk_core`` register and SRAM clock pin sits behind the same sequence of stages.

.. list-table::
   :header-rows: 1
   :widths: 34 26 40

   * - Stage, from the sinks up
     - Cell
     - Loads
   * - leaf
     - ``sg13g2_buf_8``
     - at most eight registers or SRAM clock pins
   * - drive
     - ``sg13g2_buf_16``
     - the leaves of a group of at most 64 sinks
   * - clock gate, or gate stand-in for ungated sinks
     - ``sg13g2_slgcp_1``, or ``sg13g2_buf_1``
     - one drive buffer
   * - first level above the gates
     - ``sg13g2_buf_16``
     - at most eight gates or stand-ins
   * - each higher level
     - ``sg13g2_buf_16``
     - at most four buffers of the level below, until two remain on the trunk

A clock gate's registers, and the ungated sinks, are split into groups of at most 64 within 600 um, at the widest gap or else at the median along the longer side. A gate is cloned once for each group of its registers, and each copy is placed beside its group's drive buffer, because ``sg13g2_slgcp_1`` comes in one size and loses about 7 ps at the slow corner for every 10 um of wire to the drive. The stand-in gives the ungated sinks about the delay of a clock gate. Leaves and the levels above the gates are formed by halving along the longer side. Leaves and drive buffers are placed at the centre of their loads. The buffers above the gates are then moved from the top level down, each to the point where the longest path from its driver through it to one of its loads is shortest, then to where its own wire and its branch of its driver's wire are shortest together, so that no branch makes a detour through the centre of a level's loads. A leaf whose sinks cannot all reach its centre without crossing an SRAM is split along that SRAM's side, and each part is checked again, so that no leaf wire runs around a macro. An ungated group's leaves are split along an SRAM in the same way, so that a leaf split off across an SRAM has a drive buffer on its own side, and each drive buffer sits behind a stand-in of its own. A gated group keeps one drive buffer, and keeps its leaves as halved where its split leaves would number more than eight, because its gate would drive both. Every cell of the tree is fixed once legal. A leaf that drives an SRAM's clock pins takes an ``sg13g2_buf_16`` in the timing ECO.

The flow's sessions load the slow and fast corners only, so the clock-pin slew at the typical corner, which sign-off limits to 150 ps, is estimated from the slow corner's: the driver's part is divided by 1.50 and the wire's by 1.12, and the two are joined as the root of their squares. A pin whose estimate is over 135 ps (the limit less 10%) is taken as over the limit. The skew schedule's fit holds this limit (below). The timing ECO moves a register still over it on a leaf to a leaf within 100 um under the same gate with room and a clock arrival within 0.1 ns, or else gives the leaf's stranded registers a new ``sg13g2_buf_8`` at their centre, and counts both. The upper levels take a fanout of four, because a buffer that drove eight loads spread over half the die took 0.46 to 0.81 ns at the slow corner in a trial (runs/trial_own_tree_003af38.rst).

The tree builder makes the trees of ``clk_ctl``, ``clk_adc``, ``clk_sys`` and ``scan_clk``, with leaves clustered at most eight and a buffer at least every 400 um. It lets the root buffer of a small tree drive its whole first level, so a root buffer with more than eight loads is cloned after the tree, each copy driving a compact group of at most eight from the same input net. SRAM clock pins on those clocks are held out of their trees and joined to the nearest leaf with room under the fanout limit, so the macros are clocked with the flops around them.

The ``clk_core`` tree is built to the following latency budget at the slow corner, which keeps every sink within the insertion-delay limit of 2.7 ns. The clock-tree check judges the nominal latency and the latest sink against it on the routed design, from the late arrival at each clock pin.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Term
     - Budget (ns)
   * - nominal latency, the mean arrival at the register clock pins
     - 2.10
   * - largest scheduled offset
     - 0.30
   * - window of a scheduled group, or half the skew outside the groups
     - 0.15
   * - margin
     - 0.15
   * - latest sink
     - 2.70

The skew outside the scheduled groups is held within the limit of 0.6 ns by the equal sequence of stages. The plan's split into four named branches below the centroid is not built as such: the branches follow the halving of the sinks.

.. list-table::
   :header-rows: 1
   :widths: 18 30 18 34

   * - Group
     - Sinks
     - Planned offset
     - Paths served
   * - ``ring_capture``
     - 4 x 64 ring read-capture flops
     - +0.30 ns slow, +0.15 ns fast
     - ring ``A_CLK`` to ``A_DOUT`` to capture
   * - ``store_capture``
     - 32 store read-capture flops
     - +0.30 ns slow, +0.15 ns fast
     - store ``B_CLK`` to ``B_DOUT`` to capture

Both groups are late, so they add no hold demand on SRAM inputs. After the tree, the members of a group on each leaf net get delay cells of their own, at most four members a cell. Each cell's kind is fitted at both corners: of ``sg13g2_buf_1``, ``sg13g2_dlygate4sd1_1`` to ``sg13g2_dlygate4sd3_1``, ``sg13g2_buf_2``, ``sg13g2_buf_4`` and no cell, the one whose members land nearest the plan (the slow offset, and half of it at the fast corner) among those that leave no member over the estimated clock-pin slew limit. With no cell the members go back to their leaf. The clock-tree stage fits on placement estimates, and the timing ECO fits again on the extracted routes. The offsets are measured on the routed design at each corner, where each group's arrival must lie within 150 ps of its plan and within 1.0 ns of nominal latency.

In shift mode ``scan_clk`` reaches every tree through its root multiplexer. The ``clk_adc`` and ``clk_sys`` trees are far shorter than the ``clk_core`` tree, and their registers hold most of the port registers, so ``sg13g2_dlygate4sd3_1`` cells go on each of those two multiplexers' ``scan_clk`` inputs, and nowhere else, one at a time after the trees are built, until the mean ``scan_clk`` arrival at the tree's registers lies within half a cell of the ``clk_core`` registers' at the slow corner. The functional clocks do not pass these cells. The data inputs also carry their ``scan_clk`` budgets in the timing ECO, so that its hold repair sees shift mode.

Size
----

``SLOTS_PER_SECTOR`` sets the size most. It is set within 6 to 10 so that the placed cell count, the synthesised count plus the tie cells, clock buffers and hold cells measured in the trial run, comes nearest 31,000. The counts and the choice are recorded in the run records.
