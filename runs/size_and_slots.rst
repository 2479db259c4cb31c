Size and slot count
===================

The first synthesis of the full RTL (run ``synth-8slots``, RTL 30dc68f, eight slots a sector, the flow's Yosys with ABC_AREA) gave 111,265 logic cells, 22,809 of them flops, and 2.25 mm2 of standard-cell area with scan flops. The specification sets ``SLOTS_PER_SECTOR`` within 6 to 10 so that the placed count comes nearest 31,000. No setting in that range comes near it, so the count went to its lower bound of six (commit 6079f9f) and the largest units were reworked for area.

The unit counts behind the overrun, from Yosys mapped to the slow library without buffers:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Unit
     - Plan (cells)
     - First RTL
     - After rework
   * - four correlators
     - 7,600
     - 35,600 (8,900 each)
     - 23,800 (5,950 each)
   * - allocator, slot table, bit assigner
     - 13,800 at 8 slots
     - 39,500 at 8 slots
     - 28,300 at 6 slots
   * - store and corrector
     - 3,500
     - 4,400
     - 3,850

The correlators shrank by moving every register that loads in some cycles only behind a clock gate and by sharing one adder across the cycles of a sample period. The slot table keeps 12 start bits a slot and rebuilds the timestamp at copy time. What remains is set by the function as specified: a correlator keeps 55 chip energies and screens every candidate against every open slot within a sample period, and a slot keeps 112 message bits, two flag lists and its tracker state (296 flops a slot). The store's same-cycle copy select of 212 bits from 24 slots costs about 4,600 cells alone.

At six slots a sector the placed design holds about 101,000 cells (run ``place-d9b30bc``), of which about 9,800 are tie cells on the reset pins of flops without a reset and 13,600 are buffers added by repair. The size target of the requirements is therefore missed by a factor of about three, and the choice of six slots is the closest that the accepted range allows. This stands as an open item.
