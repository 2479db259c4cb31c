Preamble correlator
===================

``sqr_correlator`` finds the preambles of one sector. There is one instance for each sector, on ``clk_core``, with every register on the core reset (asynchronous active-low pin, driven by a reset that is sampled on the clock). The unit keeps the five-sample chip energy at every sample phase, scores a candidate start at every sample, tracks the sector's noise floor and screens each candidate against the sector's open slots, so that the data of a strong message is not taken for a new preamble. It hands one detection per preamble to the slot allocator.

The preamble of a Mode S reply is 16 chips of 5 samples. Chip ``k`` of a candidate start ``s`` covers samples ``s + 5k`` to ``s + 5k + 4``. Chips 0, 2, 7 and 9 are pulse chips and chips 1, 3, 4, 5, 6 and 8 are quiet chips. Chips 10 to 15 are not scored.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - Port
     - Dir
     - Function
   * - ``clock``
     - in
     - ``clk_core``
   * - ``reset_n``
     - in
     - core reset
   * - ``scan_en``
     - in
     - test enable of the line's clock gate
   * - ``enable``
     - in
     - detection enable (``ctrl_enable``)
   * - ``det_ratio`` [7:0]
     - in
     - floor factor in quarter steps (default 12, so 3.0)
   * - ``det_min`` [18:0]
     - in
     - least pulse-chip energy of a detection (default 400)
   * - ``sample_valid``
     - in
     - a new sample, for one cycle, at least 11 cycles apart
   * - ``sample`` [15:0]
     - in
     - the sector's magnitude, valid with ``sample_valid``
   * - ``sample_index`` [31:0]
     - in
     - the sample's number, valid with ``sample_valid``, one more than in the step before
   * - ``slot_open`` [SLOTS-1:0]
     - in
     - slot of this sector in ``decode``
   * - ``slot_start`` [SLOTS-1:0][31:0]
     - in
     - start sample index of each slot, of which bits [11:0] are used
   * - ``slot_amplitude`` [SLOTS-1:0][18:0]
     - in
     - amplitude of each slot
   * - ``slot_long`` [SLOTS-1:0]
     - in
     - the slot's message is long or its length is uncertain
   * - ``det_valid``
     - out
     - a detection is held
   * - ``det_ready``
     - in
     - the allocator takes the held detection in this cycle
   * - ``det_start`` [31:0]
     - out
     - start sample index of the detection
   * - ``det_amplitude`` [18:0]
     - out
     - amplitude of the detection, in chip-energy units
   * - ``det_suspect``
     - out
     - the detection lay on a relevant slot's grid and failed the quiet-edges test
   * - ``noise_floor`` [15:0]
     - out
     - bits [18:3] of the floor ``F``

The parameter ``SLOTS`` is the number of slots per sector (6 to 10, default 8).

Sample steps
------------

Each ``sample_valid`` starts a step. The cycle of ``sample_valid`` is cycle 0 of the step, and the next step can start in cycle 11 at the earliest. In the step of sample ``n`` (``sample_index = n``) the unit decides the candidate start ``s = n - 54``, the last for which chip 10 is complete, and screens the next one, ``s + 1``, against the open slots. The unit does not check the spacing of ``sample_valid`` or the sequence of ``sample_index``. A shorter spacing gives wrong results, and so does an index that does not increase by one from step to step, because the start of a released detection is derived from the index of the step that releases it.

.. list-table:: Reads and writes within a step
   :header-rows: 1
   :widths: 16 84

   * - Cycle
     - Action
   * - 0
     - ``sample`` and ``sample_index`` are read
   * - 0
     - in the first step of a block, ``slot_open`` is read for the floor update
   * - 0, 1
     - in the first step of a block, the floor is updated
   * - j + 1
     - ``slot_open[j]``, ``slot_start[j]``, ``slot_amplitude[j]`` and ``slot_long[j]`` are read for the screening of ``s + 1``, for j = 0 to ``SLOTS - 1``
   * - 2 to 9
     - ``det_ratio`` is read, from bit 7 down to bit 0, for the threshold of the next step
   * - 10
     - ``det_min`` is read for the threshold of the next step
   * - 11
     - ``enable`` is read, the candidate is decided, the pending candidate is updated and a released detection is loaded at the end of the cycle
   * - 12
     - ``det_valid``, ``det_start``, ``det_amplitude`` and ``det_suspect`` show the new detection

Cycle 11 can be cycle 0 of the next step, and cycle 12 its cycle 1. The slot view is taken as it stands in the cycles given, so a slot marked open in cycle 3 of a step is seen by that step's screening only when its index is 2 or more. A candidate is therefore screened against the slots as they were one step before its decision.

Chip energy
-----------

The chip energy at sample ``i`` is ``e(i) = x(i) + x(i+1) + x(i+2) + x(i+3) + x(i+4)``, where ``x(i)`` is the sample of index ``i``. It is exact in 19 bits. A running sum gives it, so every sample before the first after reset counts as 0. The unit holds the 55 chip energies ``e(n-59)`` to ``e(n-5)`` in a shift register, which advances once a step, ``e(n-4)`` in the running sum and the samples ``x(n-4)`` to ``x(n)`` in a second shift register. Both shift registers advance on ``sample_valid`` only.

For the candidate ``s`` the unit reads the chip energies ``C(k) = e(s + 5k)`` for k = -1 to 10 and the edge sums ``W(k) = 2 e(s + 5k) - e(s + 5k - 1) - e(s + 5k + 1)`` of the four pulse chips and of chips 4 and 5. ``W(k)`` equals the rise into the chip plus the fall out of it, ``x(m) - x(m-1) + x(m+4) - x(m+5)`` with ``m = s + 5k``. A rectangular pulse of chip energy ``A`` that starts at ``m`` gives ``W(k) = 2A / 5``. A pulse of another message whose chip boundaries are not at ``m`` changes ``x`` at neither boundary, so it adds nothing to ``W(k)`` however much energy it puts in the chip.

.. list-table:: Candidate figures
   :header-rows: 1
   :widths: 20 80

   * - Figure
     - Definition
   * - ``Pmin``
     - least of ``C(0)``, ``C(2)``, ``C(7)``, ``C(9)``
   * - ``Qmax``
     - greatest of ``C(1)``, ``C(3)``, ``C(4)``, ``C(5)``, ``C(6)``, ``C(8)``
   * - ``Cmin``
     - least of ``C(0)`` to ``C(9)``
   * - ``Wmax``
     - greatest ``W(k)`` of the four pulse chips
   * - ``Wmin``
     - least ``W(k)`` of the four pulse chips

Noise floor
-----------

The floor tracks a low point of the chip energy with a time constant of 320 samples. Steps are counted in blocks of five from the first step after reset. Over a block the unit takes the least ``Cmin`` of its five steps, ``M``. In the first step of the next block, after that step has taken its threshold and floor, the 25-bit accumulator ``N`` becomes ``N - floor(N / 64) + M`` in two writes: ``N - floor(N / 64)`` at the end of cycle 0, and ``M`` is added at the end of cycle 1. ``noise_floor`` read at the end of cycle 1 therefore shows the intermediate floor, which is no greater than the old or the new one. The update is skipped when some ``slot_open`` bit is high in cycle 0 of that step and ``M`` is greater than ``F``. In the first step after reset ``M`` is 0. The floor is ``F = floor(N / 64)``, 19 bits, and ``noise_floor`` is ``F[18:3]``. Both are 0 after reset. The floor is updated whether or not ``enable`` is high.

A minimum is used rather than a mean because every Mode S bit holds one empty chip, so the floor stays at the noise level inside a strong message. Overlapping messages fill each other's empty chips, and the least chip energy of a block then holds their pulses as well as the noise. Updated in every block, ``F`` rose from about 10 to between 8,600 and 10,600 in the six-deep traffic of the testbench's workload run (RTL simulation, seed 1), and each sector was deaf to all but its strongest squitters. While a slot of the sector is open the floor can therefore fall but not rise, and it keeps the noise level measured before the traffic.

Every decision in a step uses the floor as it stands at the start of that step. The threshold is ``T = max(det_min, floor(det_ratio x F / 4))``. It is computed in the step before, after that step's floor update, so in the first step after reset ``T`` is 0. No candidate qualifies in that step, because the line holds zeros.

Screening against open slots
----------------------------

In cycles 1 to ``SLOTS`` of the step before its decision the unit compares the candidate with each open slot of the sector. With ``u(j) = (s - slot_start[j] + 64) mod 4096``, slot ``j`` is relevant when it is open and ``u(j)`` is less than 704, or less than 1,264 with ``slot_long[j]`` high. A candidate that starts more than 639 samples after a 56-bit message, or more than 1,199 samples after a 112-bit one, holds none of that message's pulses in its scored chips, although the slot stays open while the bit assigner, which works behind the newest sample, decodes its last chips. The slot table gives ``slot_long`` from the first bit of the message, which is decided about 470 samples after the start at the longest slot lag. Before that the input holds a stale value, which is not used, because a candidate with ``u(j)`` of 704 or more is screened at least 693 samples after the start.

A relevant slot is on the candidate's grid when ``u(j) mod 5 = 4``, so that its chip boundaries fall on the candidate's, and beside the grid when ``u(j) mod 5`` is 3 or 0, one sample either way. With ``A(j)`` for ``slot_amplitude[j]``, ``L(j) = A(j) - floor(A(j) / 4)`` and ``n(j)`` the number of the candidate's pulse chips from ``L(j)`` to ``A(j) + floor(A(j) / 4)``, the pass gives the following.

.. list-table:: Slot figures
   :header-rows: 1
   :widths: 20 80

   * - Figure
     - Definition
   * - ``S``
     - sum of ``A(j)`` over relevant slots, held at 2^20 - 1 at most
   * - ``G``
     - ``A(j)`` of the strongest relevant slot when that slot is on the grid, else 0. Of equal amplitudes the lower index counts as the stronger.
   * - ``H``
     - greatest ``A(j)`` of a relevant slot on the grid with ``Pmin >= L(j)``, else 0
   * - ``Aligned``
     - set when some relevant slot is on the grid
   * - ``Band``
     - set when some relevant slot ``j`` has ``n(j) >= 2`` and is on the grid, or has ``n(j) = 4`` and is beside the grid
   * - ``Overlap``
     - set when some slot is relevant

Decision
--------

A candidate qualifies when ``enable`` is high and all of the following hold.

.. list-table:: Detection rule
   :header-rows: 1
   :widths: 16 84

   * - Test
     - Condition
   * - energy
     - ``Pmin > T``
   * - quiet
     - ``Qmax <= floor(Pmin / 2) + F + S``
   * - edges
     - every pulse chip ``k`` has ``4 W(k) > T``, or has ``G > 0``, ``S - G < L_G``, ``floor(G / 8) + T < C(k) < L_G`` and ``4 W(k) + c(k) x L_G > T``, where ``L_G = G - floor(G / 4)`` and ``c(k)`` is the number of ``C(k-1)``, ``C(k+1)`` at least ``L_G``
   * - quiet edges
     - ``Overlap`` is clear, ``Aligned`` is set, or chips 4 and 5 each have ``4 W(k) <= T`` or ``2 W(k) <= Wmin``
   * - own data
     - ``Band`` is clear
   * - explained
     - ``H = 0`` or ``Pmin > S + floor(H / 4)``

The energy test compares the weakest pulse with the floor. The quiet test allows each quiet chip the pulses that relevant slots can put there. The edges test requires each pulse to start and end at the candidate's chip boundaries, which a message with its chip boundaries elsewhere never does, so a strong message's data seen through a shifted window fails it. Where the strongest relevant slot is on the grid, its own pulse edges can cancel a weaker pulse's edges, and the test then adds ``L_G``, a little less than one slot edge in these units, for each neighbouring chip that holds a slot pulse while the pulse chip does not. A neighbouring chip at ``L_G`` or more shows that slot's pulse only when the other relevant slots together cannot fill it, so no credit is given when ``S - G`` reaches ``L_G``. Without that rule the remains of two off-grid slots beside a chip of the strongest slot's grid pass as a preamble on that grid. A pulse chip earns the credit only when it holds more than ``floor(G / 8) + T``. A slot whose pulses start between two samples puts up to half a sample of each pulse, a tenth of its amplitude, into the chip before or after it, and without the bound four such remainders in the pulse chips, each flanked by slot pulses, pass as a weak preamble on the slot's grid.

The quiet test allows for the energy that relevant slots off the grid put into the quiet chips, and with a large ``S`` it no longer tells a preamble from message data. Bits 1, 1, x, 0, 0 of a message without a slot, such as a weak one that was missed while the floor was high, put its pulses in the four pulse chips and one more in chip 4 or 5. That pulse is isolated, so its edges are at least as strong as those of the weakest pulse chip, while chips 4 and 5 of a preamble have no edges of their own. A slot off the grid adds nothing to ``W(k)``, so the quiet-edges test drops a candidate whose chip 4 or 5 shows edges above the threshold of the edges test and above half of ``Wmin``. The half lets a preamble through when the data of a message that is at most half as strong falls on its grid. A slot on the grid can put its pulses and their edges into the quiet chips, so the test is made only when some slot is relevant and none is on the grid.

The own-data test drops a candidate that looks like a slot's data. Bits 1, 1, x, 0, 0 put a slot pulse in every pulse chip, so on the slot's grid at least two pulse chips at about the slot's amplitude are taken as the slot's data. Two rather than one are asked, so that a much weaker squitter on the grid whose pulses meet a single slot pulse is kept, while a candidate made of slot pulses and the start of another message is still dropped. One sample beside the grid the test asks all four pulse chips, which is how the data of a slot whose pulses fall between samples looks from the neighbouring start. The explained test drops a candidate on a slot's grid whose pulse chips all hold a slot pulse and whose weakest pulse chip the open slots together can fill.

The amplitude of a qualified candidate is ``P' = Pmin - H`` or ``E = max(0, floor(5 Wmax / 2))``, whichever applies: ``E`` when ``Overlap`` is set, ``Aligned`` is clear and ``4 E < 3 P'``, else ``P'``. When a relevant slot off the grid adds energy to every pulse chip, ``P'`` is too large and ``E`` is used, because the edges hold the candidate's own energy only. Without a relevant slot nothing can add that energy, and ``P'`` is used. This matters for a pulse that starts between samples, whose rise and fall are each split over two samples, so that ``W(k)`` holds only part of its edges while ``P'`` stays close to its energy. On a slot's grid the slot's edges fall on the candidate's, so ``E`` is not used there.

For a squitter with no relevant slot the amplitude is therefore ``Pmin`` at the released start. Of two neighbouring starts the peak selection keeps the one with the greater amplitude, which is the nearer one. With rectangular pulses of ``a`` a sample that start ``f`` samples from the released start (``f`` at most 0.5), each pulse chip holds ``(5 - f) a``, so the amplitude lies between 90% and 100% of the pulse energy ``5 a``, before noise.

Peak selection and output
-------------------------

One candidate at a time is pending, with its start, amplitude, suspect flag and an age. The flag is set when ``Aligned`` is set and chip 4 or chip 5 has ``2 W(k) > Wmin`` and meets the edges condition of a pulse chip, masked-edge credit included. That is the quiet-edges condition, which is not a test on a slot's grid. In cycle 11 of each step the decided candidate becomes the pending one if it qualified and no candidate is pending, or if its amplitude is greater than the pending one's. A new pending candidate has age 0. Then, if a candidate is pending, it is released when its age is 4 and otherwise its age is increased by 1. A candidate is therefore released four steps after it was taken, unless a stronger one within the next four starts replaced it, and of equal amplitudes the earlier start is kept. When ``enable`` is low in cycle 11 the pending candidate is discarded.

A released candidate is loaded into the output register, which drives ``det_start``, ``det_amplitude`` and ``det_suspect``, and ``det_valid`` is set. The slot allocator uses ``det_suspect`` to decide a takeover (Decoder, Slot allocator). A slot on the grid puts its data pulses with their edges into chips 4 and 5, and one of a pair of data chips always holds a pulse, so a candidate made of a slot's data on its grid is mostly suspect, while a preamble's chips 4 and 5 hold no edges of its own grid. Its start is ``n - 58`` for the releasing step of sample ``n``. The output register holds until ``det_valid`` and ``det_ready`` are both high in a cycle, and ``det_valid`` falls after that cycle. When a candidate is released while the output register holds a detection that is not taken in the same cycle, the one with the greater amplitude is kept and the other is lost. On equal amplitudes the held one is kept. ``det_valid`` never falls without ``det_ready``, but ``det_start`` and ``det_amplitude`` can change while it is high.

After reset ``det_valid`` is low, no candidate is pending, both shift registers hold zeros and ``F`` is 0.

Clock gating
------------

Every register that loads in some cycles of a step only (the shift registers, the floor, the threshold, the chip minima, the edge maximum and minimum, the limits, the slot pass, the screen, the pending amplitude and the output register) is clocked through its own clock gate (``sqr_clock_gate``) instead of a load enable. The gates are held open by ``scan_en`` in scan shift and by a low ``reset_n``, so that a simulation that starts in reset clears these registers at the first clock edge.

Latency
-------

A preamble starting at ``s`` is decided in the step of sample ``s + 54``. If no stronger candidate replaces it, it is released in the step of sample ``s + 58`` and ``det_valid`` rises in cycle 12 of that step. That is nine samples and 12 cycles after the last sample of chip 9, and 21 samples before the last sample of the 16-chip preamble.

Limits
------

The following cases are lost or degraded by design.

* While a slot of the sector is open the floor does not rise, so a rise of the noise during sustained traffic is followed only once every slot of the sector has closed. Until then the threshold stays at the earlier noise level, so the noise alone can pass the energy test.
* With the floor at the noise level under deep overlap, ``T`` is ``det_min`` at the default settings and the energy test passes most candidates, so the screening tests alone decide. A squitter that they drop gets no slot, and its energy is then explained by none. Its data can pass as preambles on its own grid, and its pulses raise the amplitude taken for a later squitter whose pulse chips they fill, so that the later squitter's own data falls outside its own-data band and passes too. Its pulses also add edges in chips 4 and 5 of later candidates, which the quiet-edges test then drops. One loss can therefore lead to further losses and to detections that belong to no message. In the six-deep traffic of the testbench's workload run (RTL simulation, seed 1), two squitters of each sector were dropped first, by the own-data, edges and explained tests as the following limits describe, and in the end 35 of 64 were lost and 25 detections belonged to no message.
* A weaker message whose start is on the grid of an open slot is dropped when two or more of its pulse chips fall within 25% of that slot's amplitude. This happens when it is within about 2.5 dB of the slot and at most two of its pulses coincide with slot pulses, or when it is 12 dB or more below the slot and two or more of its pulses coincide with slot pulses. One sample beside the grid the same holds with all four pulse chips.
* The edges test credits masked edges only for the strongest relevant slot, only while the other relevant slots sum to less than three quarters of it, and only to a pulse chip that holds more than an eighth of that slot's amplitude plus the threshold. Otherwise a weaker message on the grid of a slot whose edges cancel one of its pulse edges is lost.
* The explained test counts every relevant slot in ``S``, also those off the grid, so a message that starts on the grid of a weaker slot is dropped while its weakest pulse chip holds at most ``S + floor(H / 4)``.
* The masked-edge credit is refused only once ``S - G`` reaches ``L_G``. Just below that, the remains of the other slots' data on the strongest slot's grid can earn the credit and pass as a preamble.
* The data of a message without a slot, on the grid of a relevant slot, passes the quiet test when the relevant slots can fill its quiet chips, because the quiet-edges test is not made there.
* With a relevant slot off the grid and none on it, a preamble is dropped when the data of a message without a slot and more than half as strong falls on its grid with a pulse in chip 4 or 5.
* A slot whose first bit is flagged is screened as a 112-bit one, so a squitter that starts after such a 56-bit message has ended, on its grid, can still be dropped by the own-data test.
* A bit whose energy is split between its two chips, as in a low-confidence bit, puts about half the slot's amplitude in each chip. On the slot's grid such chips lie below the own-data band and below ``L(j)``, so four of them in the pulse chips pass as a preamble of about half the slot's amplitude.
* On the grid of a relevant slot ``E`` is not used, so the amplitude also holds the energy that relevant slots off the grid put in the weakest pulse chip.
* Pulses are taken as rectangular. A pulse whose edges spread over two samples gives a smaller ``W(k)``, and detection then needs a higher signal-to-noise ratio. When a relevant slot lies off the grid and such a squitter's ``E`` is used, its amplitude is as low as half its pulse energy.
* Near the detection threshold the edge sums are noisy, and a weak message's own data can be detected as a second preamble when its amplitude estimate is off by more than 25%.
