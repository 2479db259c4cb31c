RTL changes after the freeze
============================

The RTL was frozen at the ``rtl/`` content of commit 4bca67b. Each change since has its reason below.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Unit
     - Reason
     - Change
   * - ``sqr_slot_allocator``
     - Failing test. Synthesis reads ``pointer[2'(s - k)]`` by the language's rule: the size cast of a signed ``int`` stays signed, so a negative difference indexes outside ``[3:0]``, while the simulator wraps it. In the synthesised reading a pointer of ``0100`` with entries ``0010`` grants ``0000`` instead of ``0010``, and a pointer of ``0010`` with entries ``1001`` grants both; the pointer then clears and nothing is granted again. The sectors, overlap and length runs fail on that reading, which the mutant and gate-level checks use.
     - The index is cast from an unsigned value, ``2'(unsigned'(s - k))``, which reads the same in both tools.
   * - ``sqr_bit_assigner``
     - Failing test, of the same kind: ``PREAMBLE_PULSES[4'(under + 11'(h))]`` is a signed 4-bit index, so indices 8 to 15 read as unknown in synthesis and preamble chip 9's pulse is lost from the interference sum.
     - ``4'(unsigned'(under + 11'(h)))``.
   * - ``sqr_stats``
     - Report. After global route of the frozen netlist (runs ``route-4bca67b`` and ``cts2-4bca67b``) the worst setup path, -0.90 ns at the slow corner, is the 32-bit increment of one event counter, which synthesis maps as a 32-stage carry chain that repair cannot shorten.
     - The low half's carry into the high half comes from a registered flag that the low half is all ones, so the longest carry chain is 16 bits. The count is unchanged in every cycle (a counter simulation past two wraps of the low half, and the registers run).
   * - ``sqr_correlator``
     - Failing test. In the workload run's six-deep traffic the noise floor, the least chip energy of a block, rose from about 10 to 10,531 because overlapping messages fill each other's empty chips, and each sector was deaf to all but its strongest squitters (22 of 64 granted).
     - The floor update is skipped while a slot of the sector is open and the block's minimum exceeds the floor, so the floor can fall but not rise under traffic (one register and a 19-bit comparison in each correlator). The workload run still fails, at its screening tests (runs/workload_floor.rst).

Bench after the changes: every run passes but the workload run, as before, and the four-state simulation passes. For the correlator change this was read from the bench's own runs in RTL simulation, not from a sign-off run.
