Trestle-ASI interface
=====================

The identifier correlates one snapshot of the composite against up to 256 hypotheses (code, code phase, Doppler, drift) and reports the 16 best peaks of each table of hypotheses. This document gives what is seen at the ports and registers of ``asi_top`` and of the partition ``asi_corr``. Numbers given here are the ones that verification uses.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Reset
     - Contents
   * - ``core_clk``
     - 7.142 ns
     - ``core_rst_n``
     - replay, scheduler, tables, sorter, peak stream, ring hub core side, every partition
   * - ``sample_clk``
     - 40 ns
     - ``sample_rst_n``
     - sample port, snapshot writer, snapshot write ports
   * - ``ring_clk``
     - 25 ns
     - ``ring_rst_n``
     - ring input and output ports, ring FIFO outer sides

The three clocks are asynchronous to one another. ``sample_clk`` and ``ring_clk`` may run slower than their nominal periods, and every reset must then be held low for at least 8 periods of the slowest clock that it clears. Every reset is active low and released through a two-stage synchronizer in its own domain. ``sample_rst_n`` and ``ring_rst_n`` clear their domains at the assertion. The core logic, the partitions included, takes the assertion of ``core_rst_n`` through a two-stage synchronizer, so it enters the reset at the second or third rising ``core_clk`` edge after the assertion, and ``core_clk`` must run during a core reset. Only ``peak_tvalid`` falls at the assertion itself. At that edge the enables of the tables and the code SRAMs fall through one gate each, ahead of the other pins, which the cleared registers may move later in the cycle, so their contents survive a core reset. With ``test_mode`` at 1 the synchronizers are bypassed and every reset follows its pin.

Data formats
------------

Samples
~~~~~~~

A sample is one byte: bits 3:0 hold I and bits 7:4 hold Q, both two's complement (-8 to 7). A 32-bit sample word holds samples 0 to 3 of its group, sample 0 in bits 7:0. A snapshot is 512 words, 2,048 samples.

Hypothesis row
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 4:0
     - code
     - spreading code, 0 to 31
   * - 15:5
     - phase
     - code phase in samples, 0 to 2,047
   * - 31:16
     - doppler
     - initial NCO frequency, two's complement, unit 2^-16 cycle per sample
   * - 39:32
     - drift
     - frequency step per sample, two's complement, unit 2^-20 cycle per sample
   * - 47:40
     - satellite
     - candidate satellite, row of the prediction table
   * - 57:48
     - mismatch
     - written by the mismatch sweep only
   * - 63:58
     - zero
     - written as 0 by the sweep

A ring write to the hypothesis table writes bits 47:0 and leaves bits 63:48 unchanged. Bits 63:48 of a row are unknown until the first sweep after power-up has passed it.

Prediction row
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - predicted Doppler, two's complement, unit as in the hypothesis row
   * - 23:16
     - predicted drift, two's complement, unit as in the hypothesis row
   * - 31:24
     - unused, stored as written

Mismatch
~~~~~~~~

For a row with Doppler d and drift r whose satellite has predicted Doppler dp and drift rp, with differences taken in full precision:

    mismatch = min(1023, 4 * abs(r - rp) + floor(abs(d - dp) / 16))

Result word
~~~~~~~~~~~

The 48-bit word on the result chain:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 18:0
     - magnitude (0 when the row has not completed a dwell)
   * - 28:19
     - mismatch, as dispatched
   * - 39:29
     - best code phase, 0 to 2,047
   * - 47:40
     - hypothesis index, 0 to 255

Peak word
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 47:0
     - the result word of the entry
   * - 59:48
     - table number: tables completed since core reset, modulo 4,096, counting this one from 0
   * - 62:60
     - zero
   * - 63
     - entry valid; an empty entry is all zero

Correlation
-----------

Hypotheses and passes
~~~~~~~~~~~~~~~~~~~~~

A table is the 256 rows of the hypothesis table. Partition p (0 for ``u_corr_sw``, 1 for ``u_corr_se``, 2 for ``u_corr_ne``, 3 for ``u_corr_nw``) serves rows 64p to 64p+63. With L lanes per partition a table takes P = ceil(64 / L) passes over one snapshot. In pass k, lane l of partition p runs row 64p + kL + l, and a lane whose row would be 64p+64 or more is idle. At L = 16 a table takes 4 passes.

A pass replays the 2,048 samples of the snapshot, sample n in cycle n of the pass. The table's passes run back to back, and so do tables while snapshots and the peak stream keep up, so passes start every 2,048 core cycles.

Lane
~~~~

For each sample n from 0 to 2,047 of a pass, the lane of a row with code c, phase q, Doppler d and drift r computes the following. Integer arithmetic is exact unless a width is given.

1. NCO. A 20-bit phase t and a 20-bit two's complement frequency f start at t = 0 and f = 16 d. Sample n uses t. Then t becomes (t + f) mod 2^20 and f becomes f + r, wrapped to 20 bits.
2. Mixer. With k = floor(t / 2^16) (0 to 15), C = round(7 cos(2 pi k / 16)) and S = round(7 sin(2 pi k / 16)), rounded half away from zero, the mixed sample is I' = I C + Q S and Q' = Q C - I S.

   ===  =  =  =  =  =  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==
   k    0  1  2  3  4  5   6   7   8   9   10  11  12  13  14  15
   C    7  6  5  3  0  -3  -5  -6  -7  -6  -5  -3  0   3   5   6
   S    0  3  5  6  7  6   5   3   0   -3  -5  -6  -7  -6  -5  -3
   ===  =  =  =  =  =  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==

3. Code wipe-off, for taps j = 0 and 1. Chip x = floor(((n + q + j) mod 2048) / 2). Chip x of code c is bit (x mod 64) of code word floor(x / 64). A chip of 0 keeps the mixed sample and a chip of 1 negates it.
4. Coherent accumulation. For each tap the wiped I and Q are summed over segments of 256 samples (n = 256m to 256m+255, m = 0 to 7). At the end of segment m, with a = abs(sum I) and b = abs(sum Q), the segment magnitude is max(a, b) + floor(min(a, b) / 2).
5. Pass magnitude. For each tap, the sum of the eight segment magnitudes divided by 8 and rounded down (16 bits).

Non-coherent store
~~~~~~~~~~~~~~~~~~

Each partition keeps one row per hypothesis, row ``index`` mod 64 of its 64x64 store, with a row-valid bit cleared by reset. A ring read of a row that is not valid returns free data.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 18:0
     - sum of tap 0
   * - 37:19
     - sum of tap 1
   * - 41:38
     - snapshots summed, 1 to 8
   * - 63:42
     - zero

At the end of a pass each active lane updates its row. The sums restart when the row is not valid, when the dispatch carried the restart bit, or when the count already equals or exceeds the dwell D. A restart writes the pass magnitudes as the sums and a count of 1. Otherwise each sum adds its pass magnitude and the count grows by 1. A pass magnitude is at most 43,008, so eight of them fit in 19 bits and a sum never overflows. The row is then valid.

The lane then sends a result. When the new count equals D, the magnitude is the larger of the two sums and the best phase is q + 1 mod 2,048 if the tap 1 sum is larger, else q. Otherwise the magnitude is 0 and the best phase is q.

Ranking and peak list
~~~~~~~~~~~~~~~~~~~~~

A result is ranked when its magnitude exceeds the value that THRESHOLD holds when the result reaches the sorter. Ranked results are ordered by mismatch (smaller first), then magnitude (larger first), then hypothesis index (smaller first). The working list keeps the first 16 of that order. A table's list is complete when all 256 results of the table have reached the sorter. The complete list is then copied into the output buffer, the working list is cleared, and the list's first word is on ``peak_tdata`` within 8 cycles. The peak stream sends the 16 entries of the buffer, best first, empty entries last, with ``peak_tlast`` on the sixteenth.

A table starts only when its snapshot half is full. Its last pass is dispatched only when the output buffer holds no unsent list. The previous table's list is complete long before that point, so the table's own list finds the buffer free when it completes, and a list never holds results of two tables. With the host stalled, the replay holds before the last pass of the table.

Mismatch sweep
~~~~~~~~~~~~~~

The scheduler rewrites the mismatch of every row, row after row, in the hypothesis table cycles that dispatch and the ring leave free. A sweep of 256 rows takes 512 table cycles and runs continuously from reset, also while CONTROL.run is 0. When run is set, the first pass of the next table is dispatched only after one whole sweep has ended after the set, also when a table is still completing. A ring write to either table reaches the dispatched mismatch within two sweeps, so within two passes.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset
   * - ``sample_clk``
     - in
     - 1
     -
     - sample clock
   * - ``sample_rst_n``
     - in
     - 1
     - async
     - sample reset
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset
   * - ``sample_tdata``
     - in
     - 32
     - ``sample_clk``
     - four samples
   * - ``sample_tvalid``
     - in
     - 1
     - ``sample_clk``
     -
   * - ``sample_tready``
     - out
     - 1
     - ``sample_clk``
     - 0 while ``sample_rst_n`` is low, and during a core reset (see Resets)
   * - ``sample_tlast``
     - in
     - 1
     - ``sample_clk``
     - last word of a snapshot
   * - ``peak_tdata``
     - out
     - 64
     - ``core_clk``
     - peak word
   * - ``peak_tvalid``
     - out
     - 1
     - ``core_clk``
     -
   * - ``peak_tready``
     - in
     - 1
     - ``core_clk``
     -
   * - ``peak_tlast``
     - out
     - 1
     - ``core_clk``
     - sixteenth word of a list
   * - ``ring_in_data``
     - in
     - 8
     - ``ring_clk``
     - ring byte from the host
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - no ready: the host sends at most one byte a cycle
   * - ``ring_out_data``
     - out
     - 8
     - ``ring_clk``
     - ring byte to the host
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     -
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, also opens every clock gate
   * - ``test_mode``
     - in
     - 1
     -
     - bypasses the reset synchronizers
   * - ``scan_in``, ``scan_out``
     - in, out
     - 37
     - each chain's clock
     - bits 7:0 ``u_corr_sw``, 15:8 ``u_corr_se``, 23:16 ``u_corr_ne``, 31:24 ``u_corr_nw``, 34:32 top ``core_clk``, 35 ``sample_clk``, 36 ``ring_clk``

Both streams follow AXI4-Stream: a word moves in a cycle with valid and ready both 1, and a master holds its word and valid until it moves.

Sample stream
~~~~~~~~~~~~~

The writer fills half 0, then half 1, then half 0 again, each with one snapshot of 512 words. ``sample_tready`` is 1 while the writer has a free half, or while it is discarding.

* ``sample_tlast`` on word 511 marks the half full.
* ``sample_tlast`` on an earlier word restarts the same half at word 0, and the short snapshot is dropped.
* Word 511 without ``sample_tlast`` is written, and the writer then accepts and drops words up to and including the next ``sample_tlast``, after which it restarts the same half at word 0.

So the writer realigns to the host's snapshot boundaries within one snapshot of any disturbance. A half is freed when the last pass of its table has read it.

Peak stream
~~~~~~~~~~~

A list is sent best entry first, and ``peak_tvalid`` stays 1 from its first word to its sixteenth. A core reset in the middle of a list ends it without ``peak_tlast``, and the host discards such a list.

Register ring
-------------

Packets
~~~~~~~

Every packet is 10 bytes, sent in order on ``ring_in``:

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - header
   * - 1
     - index (row or register)
   * - 2 to 9
     - data bits 7:0 first, bits 63:56 last

.. list-table:: Header byte
   :header-rows: 1

   * - Bits
     - Field
   * - 2:0
     - node: 0 top, 1 to 4 partition by ring position, 7 every partition, 5 and 6 nobody
   * - 4:3
     - target within the node
   * - 5
     - 1 read, 0 write
   * - 6
     - acted: 0 from the host, set by the node that acts
   * - 7
     - zero

The bytes of a packet leave on ``ring_out`` in the same order, one packet for each packet sent. The last byte of an echo leaves within 40 ``ring_clk`` cycles of the packet's last byte. A write's data comes back unchanged. A read's data bytes are replaced by the data read. Bytes are counted into packets from the end of the last reset of the ring or core domain, so the host must send whole packets.

The ring passes ``u_corr_sw``, ``u_corr_se``, ``u_corr_ne`` and ``u_corr_nw`` in that order and ends at the top node. A partition node that receives node 2, 3 or 4 passes the packet on with node one less. One that receives node 1 with acted 0 acts, sets acted and passes node 0 on. One that receives node 7 acts, sets acted and passes node 7 on, so the data of a broadcast read is that of ``u_corr_nw``. The top node acts on node 0 with acted 0. A partition passes every other packet on unchanged (node 0, 5 or 6, and node 1 with acted already set). The host therefore sees node 0 with acted 1 for every packet to a top or single partition, node 7 with acted 1 for a broadcast, and acted 0 where no node acted.

Top node
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Index
     - Name
     - Access
     - Content
   * - 0
     - 0
     - CONTROL
     - read, write
     - bit 0 run; reset 0
   * - 0
     - 1
     - THRESHOLD
     - read, write
     - bits 18:0; reset 0
   * - 0
     - 2
     - STATUS
     - read
     - bits 11:0 tables completed modulo 4,096, bit 12 table running, bit 13 half 0 full, bit 14 half 1 full, bit 15 output buffer holds a list. The count steps when a table's list is copied into the output buffer, and an abandoned table is not counted. Table running is 1 from the dispatch of a table's first pass until the last sample of its last pass, a hold before the last pass included, and 0 once the replay has stopped.
   * - 0
     - 3
     - SIZE
     - read
     - bits 7:0 lanes per partition, bits 15:8 passes per table
   * - 1
     - row
     - hypothesis table
     - read, write
     - 64 bits; a write sets bits 47:0
   * - 2
     - satellite
     - prediction table
     - read, write
     - bits 31:0; bits 63:32 read as 0

Other indexes of target 0 and target 3, and bits outside a register's fields, read as 0 and ignore writes. Writes to STATUS and SIZE are ignored.

With CONTROL.run at 1 the replay runs table after table. When run is cleared the table in progress completes and the replay stops. A table is in progress once the first sample of its first pass has been replayed. A first pass that has been dispatched but has not started when run is cleared does not start.

Partition node
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Index
     - Content
     - Access
   * - 0
     - 0
     - bits 7:0 lanes in this partition
     - read
   * - 0
     - 1
     - DWELL: bits 2:0 hold the dwell D minus 1 (D from 1 to 8); reset 0
     - read, write
   * - 1
     - {code, word / 2}
     - code SRAM 0: even code words
     - read, write
   * - 2
     - {code, (word - 1) / 2}
     - code SRAM 1: odd code words
     - read, write
   * - 3
     - row (bits 5:0)
     - non-coherent store row
     - read

The index of a code word is code times 8 plus the word number halved. Chip k of a word is bit k. Other indexes of target 0 and bits outside a register's fields read as 0 and ignore writes, and writes to target 3 are ignored. The host writes DWELL by broadcast, and a new dwell applies from the next row update. A broadcast write (node 7) loads the same code into all four partitions.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - hypothesis table
     - ring, dispatch, sweep
     - The ring wins the cycle, then dispatch, then the sweep. A dispatch read after a ring write to its row gets the new row with the restart bit. A dispatch before the write sends the old row, and the row's next dispatch carries the restart bit. A sweep that read a row before a ring write to it writes the old mismatch into the new row, and the next sweep corrects it.
   * - prediction table
     - ring, sweep
     - The ring wins the cycle. The sweep uses the prediction as read.
   * - code SRAMs
     - ring, code fetcher
     - The ring wins the cycle and the fetch waits. A lane uses each word as it was when fetched, so a code should be rewritten only while no running hypothesis uses it. Which of its words a running lane sees is free.
   * - non-coherent store
     - ring read, row update
     - The ring wins the cycle and the update waits. A read returns the row before or after a pending update, and the order is free.
   * - output buffer
     - completed list, peak stream
     - The last pass of a table waits until the buffer's list has been sent, so a completed list always finds the buffer free.
   * - restart bit of a row
     - ring write, dispatch
     - The write sets it, the dispatch of the row clears it. Both take the hypothesis table cycle, so they never meet in one cycle. A first pass that is dispatched but does not start, because run was cleared, sets again every bit that its dispatch cleared.

Partition ports
---------------

Every port of ``asi_corr`` is in ``core_clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``, ``rst_n``
     - in
     - 1
     - clock, and the top's core reset, asserted with ``core_rst_n`` and released at a ``core_clk`` edge. The partition's registers take its assertion at the second or third rising edge after it, through the partition's own two-stage synchronizer, and its release at once. The enables of the partition's SRAMs fall at the asserting edge through one gate each. With ``test_mode`` at 1 they take ``rst_n`` as it is.
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - scan chains
   * - ``smp_valid``
     - in
     - 1
     - a sample this cycle
   * - ``smp_first``, ``smp_last``
     - in
     - 1
     - sample 0 and sample 2,047 of a pass
   * - ``smp_data``
     - in
     - 8
     - the sample
   * - ``hyp_valid``
     - in
     - 1
     - a dispatch word for this partition
   * - ``hyp_lane``
     - in
     - 5
     - the lane that takes it
   * - ``hyp_index``
     - in
     - 8
     - the row number
   * - ``hyp_data``
     - in
     - 64
     - bits 57:0 the row, bits 62:58 zero, bit 63 restart
   * - ``res_in_valid``, ``res_in_data``
     - in
     - 1, 48
     - results from the previous partition, tied inactive at the first
   * - ``res_out_valid``, ``res_out_data``
     - out
     - 1, 48
     - results to the next partition or the sorter
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - ring bytes in
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - ring bytes out

Dispatch and replay
~~~~~~~~~~~~~~~~~~~

A dispatch word loads the shadow hypothesis of its lane. ``smp_first`` moves every lane's shadow hypothesis and its first two code words into the active registers in the same cycle, and a lane that got no dispatch since the last ``smp_first`` is idle for that pass. The top dispatches the rows of pass k+1 during pass k, starting 16 cycles after the first sample of pass k, one word a cycle. Every dispatch word of a pass arrives at least 512 cycles before that pass's ``smp_first``. Samples of a pass arrive in 2,048 consecutive cycles. A pass that the replay abandons stops without ``smp_last`` and gives no results. The partition takes a dispatch word and a ring byte from the first cycle after ``rst_n`` rises, and a ring byte in any cycle.

Results
~~~~~~~

Each active lane sends exactly one result in every pass, after its row update. A partition passes results from ``res_in`` before its own, without back-pressure, and every result of a pass reaches the sorter within 256 cycles of the pass's last sample leaving the top.

Resets
------

A reset on either side of a crossing clears both sides of it. The domain that keeps running sees the other's reset through a two-stage synchronizer, both edges, as a synchronous clear of its half of the crossing. Pointer and flag synchronizers have three stages, so the clear always arrives before a stale pointer.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Clears
     - Seen by the other domains
     - First transfer after release
   * - ``core_rst_n``
     - all core logic, both tables' control (not their contents), the code SRAMs' and store's control, row-valid bits, the sorter, the output buffer and registers
     - sample: both halves emptied, writer back to word 0 of half 0, ``sample_tready`` 0 from at most 3 ``sample_clk`` cycles after the assertion, and a word taken before it falls is dropped with the halves; ring: both FIFOs emptied, partial packets dropped
     - sample word: when ``sample_tready`` rises, within 8 ``sample_clk`` cycles of the release; ring byte: at the 17th ``ring_clk`` edge after release; peak word: after the next completed table
   * - ``sample_rst_n``
     - the writer and its side of the snapshot handshake
     - core: both halves emptied; a running table is abandoned, its working list cleared, results in flight dropped, every row's next dispatch restarts its sums, and the replay restarts at pass 0 of a table on the next full half 0
     - sample word: when ``sample_tready`` rises, within 8 ``sample_clk`` cycles
   * - ``ring_rst_n``
     - both ring FIFOs' outer sides and the ring output
     - core: both FIFOs emptied, a partial input packet dropped, an echo not yet written to the output FIFO dropped; a packet already past the hub completes its action and a whole packet not yet past it is dropped
     - ring byte: at the 17th ``ring_clk`` edge after release

At the nominal periods every reset must be held low for at least 320 ns (8 ``sample_clk`` cycles), which covers the two-stage synchronizers of every domain that it clears. Ring bytes sent during a reset of the ring or core domain are lost. The host sends no ring byte for the first 16 rising ``ring_clk`` edges after the release of either reset, and the 17th edge may take its first byte. A byte sent earlier can be counted into a packet and misalign every later packet until the next reset. A table abandoned by a sample reset leaves no entry in any list. A core reset also clears the partitions, whose store rows are invalid afterwards.
