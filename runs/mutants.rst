Mutant runs
===========

Runs m1 to m4 of the run table and runs m5 and m6, each ``signoff run --only mutants``. The general draw needs 26 of 30 caught and the control draw 14 of 20.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Bench
     - General
     - Control
   * - m1
     - ``asi_top``
     - eight runs
     - 23 of 30
     - 15 of 20
   * - m2
     - ``asi_corr``
     - eight runs
     - 29 of 30
     - 19 of 20
   * - m3
     - ``asi_top``
     - with ``allrows``
     - 27 of 30
     - 16 of 20
   * - m4
     - ``asi_top``
     - ``allrows`` with a row on a word's last chip
     - 28 of 30
     - 17 of 20
   * - m5
     - ``asi_top``
     - outputs judged from the reset's assertion, ``ring_fill``
     - 29 of 30
     - 17 of 20
   * - m6
     - ``asi_corr``
     - as m5
     - 29 of 30
     - 19 of 20

The first survivors sat in single lanes and single partitions: a chip lookup, a code-word bit and a stored tap-1 sum bit of one lane, which no case exercised with a carrier. The ``allrows`` run puts carriers on rows of every partition, reads all 256 store rows back against the model, writes the predictions just before setting run (so the first list is right only if dispatch waits for a whole sweep) and raises ``sample_tlast`` with ``sample_tvalid`` low. A row of that case starting on the last chip of a code word caught a lane whose fetch request was stuck at 1. The fetch-request mutant is caught only from the all-ones start that the mutant check uses. From an all-zero start the lane's power-up position hides it.

Runs m5 and m6 were made on commit 38c1359 with ``-j 2`` (m5) and ``-j 1`` (m6):

.. code-block:: text

   signoff run signoff/asi_top.toml --only mutants --out build/tb_work/mutants_top -j 2
   signoff run signoff/asi_corr.toml --only mutants --out build/tb_work/mutants_corr -j 1

Both passed, m5 in 21 minutes and m6 in 24 minutes. At the top one mutant of the general draw (``core_clear_ring`` stuck at 0) was proved to change no output and was replaced, and the sample writer's ``busy[0]`` stuck at 1 hung ``reset_ring``, which counts as caught. In the partition's draw eight mutants were set aside by the command's rule (idle RAM pins, unused reads, word order or scan mode) and redrawn. Counted with the runs of ``design.json`` alone, which is what binds at a release, the top catches 28 of 30 and 17 of 20 and the partition 29 of 30 and 19 of 20. The survivors left are:

.. list-table::
   :header-rows: 1

   * - Run
     - Draw
     - Survivor
   * - m5
     - general
     - ``rtl/asi_corr.sv:91``, ``u_corr_sw.end_last`` stuck at 1
   * - m5
     - control
     - ``rtl/asi_sweep.sv:88``, ``u_sweep.hyp_flight[1]`` stuck at 1 as the condition of the ``held_doppler`` load
   * - m5
     - control
     - ``rtl/asi_scheduler.sv:68``, ``u_scheduler.run_armed`` never reset
   * - m5
     - control
     - ``rtl/asi_sorter.sv:56``, ``u_sorter.insert_valid`` never reset
   * - m6
     - general
     - ``rtl/asi_lane.sv:292``, ``g_lane[2].u_lane.chip_late`` inverted
   * - m6
     - control
     - ``rtl/asi_corr_store.sv:44``, ``u_updater.segment_last`` stuck at 1

The mutant checks of the clean run k3 (commit b9c4709, inside the sign-off runs of ``make signoff``) and of its release-bar runs drew the same mutants at each level. In the sign-off run the top caught 29 of 30 and 18 of 20; its survivors were ``end_last`` stuck at 1 (general), ``run_armed`` and ``insert_valid`` never reset (control). The release-bar run counts the runs of ``design.json`` alone and caught 28 of 30 and 18 of 20: there the ring input FIFO's pointer synchronizer stage stuck at 1 survives too, which ``ring_fill`` catches and a release does not count. The partition caught 29 of 30 and 19 of 20 in both; its survivors were ``chip_late`` inverted and ``segment_last`` stuck at 1. Each of the six is one of the survivors below, with the argument why no input at the ports can show it or the run that catches it. ``hyp_flight[1]`` was not drawn in k3, so ``sweep_ring`` has still caught it only on a patched copy.

Survivors
---------

Seven mutants survived m4 and the partition's last whole sign-off run. Two are now caught, one by ``ring_fill`` in m5 and one by ``sweep_ring``, a run added after m5 that has so far been judged only against a patched copy of the RTL. The other five change no output under any input at the ports of ``asi_top``.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Draw
     - Outcome
   * - ``u_ring_hub.u_in_fifo.g_pointer_sync[2].u_read_to_write.stage[1]`` stuck at 1
     - top, general
     - caught by ``ring_fill`` in m5
   * - ``u_sweep.hyp_flight[1]`` stuck at 1 in the load of ``held_doppler``
     - top, control
     - caught by ``sweep_ring`` with a patched copy of ``asi_sweep.sv``, not yet in a mutant run
   * - ``u_corr_sw.end_last`` stuck at 1
     - top, general
     - no effect at the ports, proof below
   * - ``u_updater.segment_last`` stuck at 1
     - partition, control
     - no effect at the ports, proof below
   * - ``g_lane[2].u_lane.chip_late`` inverted
     - partition, general
     - no effect at the ports, proof below
   * - ``u_scheduler.run_armed`` without reset
     - top, control
     - no effect at the ports, proof below
   * - ``u_sorter.insert_valid`` without reset
     - top, control
     - no effect at the ports, proof below

Ring input FIFO
~~~~~~~~~~~~~~~

The stuck stage sets bit 2 of the read pointer as the ring side sees it. While that bit of the true Gray pointer is 0, the write side then finds the FIFO full with 9, 11, 13 or 15 bytes in it (read pointer 15, 14, 13 or 12 modulo 16) and drops the byte. At the specified clocks the hub reads the FIFO at up to one byte per core cycle, three and a half times the ring's byte rate, and a temporary probe (not kept in the repository) saw at most 6 bytes from the write side in ``workload``, whose tables are loaded with back-to-back packets.

Run ``ring_fill`` runs ``core_clk`` at 100 ns, outside the specified 7.142 ns, so that the hub reads slower than the ring writes. The host waits until every whole packet has come back and then sends 15 bytes in a row, 120 register packets in all. Each burst fills the FIFO to 14 bytes as seen from the write side, and the read pointer moves by 15 bytes from one burst to the next, so bursts meet it at every position (the probe counted five or six writes at each fill level from 8 to 14 for each position). It never holds more than 15 bytes, so the design's own full flag is never set. With a copy of the FIFO whose seen pointer had bit 2 forced to 1 and its assertion removed, the run failed at 90.3 us on an unanswered packet. The run is listed at both levels as an extra bench in ``signoff/asi_*.flow.toml``, because the bench runs of ``design.json`` are the design's own. Note that an extra bench counts for coverage and mutants but not at a release, and that ``--only bench`` does not run it (coverage does).

Sweep prediction load
~~~~~~~~~~~~~~~~~~~~~

With the mutant, ``held_doppler``, ``held_drift`` and ``held_satellite`` follow the hypothesis table's output in every cycle instead of loading it two cycles after the sweep's read. The sweep normally asks for the prediction one cycle after that load, so nothing changes unless two things meet. The dispatch must read the table in the cycle after the sweep's read, and a ring access to the prediction table must take the prediction port in the cycle the sweep asks for it, which delays the sweep by one cycle. The ring cannot do both, because the top node makes one table access per ten-byte packet. The sweep then computes the row's mismatch from the dispatched row's Doppler, drift and satellite and writes it to the row, where it stays until the sweep passes the row again about 1,200 cycles later.

A temporary probe (not kept in the repository) counted 36 dispatch starts in ``workload``, 13 with a sweep read in the cycle before, and 38 sweep predictions delayed by the ring, with no case where all three met. The probe also showed that the first dispatch after CONTROL.run is set starts in the cycle after the sweep reads row 1 (in ``workload`` and in every trial of ``sweep_ring`` that it watched). That dispatch starts two cycles after the sweep writes row 255, the sweep reads row 1 in the cycle between, and the dispatch reads row 0 first. Only the ring access is then left to place, and the host can place it on a chosen core cycle, because it knows the edges of both clocks.

Run ``sweep_ring`` loads 256 random hypothesis rows on 16 satellites and runs three trials. Each trial pulses the core reset, which restarts the sweep at row 0 and keeps the tables' contents, streams a snapshot into half 0 and writes CONTROL.run 400 cycles into sweep 3, counting the sweeps from 0 at the reset. Sweep 4 is then the whole sweep that the dispatch waits for, and the dispatch starts as sweep 5 begins. With nothing else on the tables the cycle counts below are fixed.

.. list-table::
   :header-rows: 1

   * - Count
     - Core cycles
     - Seen by the probe
   * - cycle in which ``core_rst_n`` rises to the sweep's first read of row 0
     - 2
     - every trial of seeds 1 to 3
   * - one sweep with nothing else on the tables
     - 1,152
     - every sweep after a core reset in ``sweep_ring`` (seeds 1 to 3), and before the first table write in ``workload``
   * - sweep's read of row 0 to its request for row 1's prediction
     - 7
     - every sweep after a core reset in ``sweep_ring`` (seeds 1 to 3), 8 where the ring delayed it
   * - core cycle in which the ring input takes a packet's tenth byte to the top node's table access
     - 32
     - 1,076 of 1,076 table accesses in ``tables``

The host releases the core reset on a core cycle for which a ``ring_clk`` edge lies inside the cycle 32 cycles before row 1's prediction, at least 0.5 ns from either ``core_clk`` edge, and sends a read of the prediction table whose tenth byte the ring input takes on that edge. The bench checks that the packet's last byte left on the planned edge and fails if the snapshot is not in before the planned run write. After the dispatch it reads hypothesis rows 0 to 3 by ring and compares each with its written bits and the specification's mismatch, and it reads STATUS (``16'h3000``, the table running). Rows 0 and 1 have satellites of their own with mismatches 0 and 256, so row 1 computed from row 0 reads 0. Trial 0 places the read on row 1's prediction, and trials 1 and 2 place it one cycle earlier and one cycle later, so that a one-cycle change in these counts still meets the sweep. The counts are the design's and not the specification's. If they change, the run still checks every read, but it may no longer reach the state. The run keeps to the stated clock periods, resets of at least 320 ns and whole packets after the quiet time, so it is listed in ``design.json`` with the design's own runs.

The bench was built by hand with Verilator 5.046 as signoff builds it (``--binary --timing``, ``--x-initial unique``, the kit's SRAM models and a latch model of the clock-gate cell), once from the RTL and once with ``rtl/asi_sweep.sv`` replaced by a copy whose line 88 reads ``if (1'b1) begin``, and each run was started from the repository root as signoff starts it:

.. code-block:: text

   build/hypflight/design/obj/bench +verilator+seed+1 +test=sweep_ring +period_ns=7.142

.. list-table::
   :header-rows: 1

   * - Build
     - ``sweep_ring``
     - The ten other runs
   * - RTL
     - passes, 203 us simulated
     - pass
   * - RTL with the mutant
     - fails at 113.205 us in trial 0
     - pass

The mutant's failure line:

.. code-block:: text

   BENCH FAIL sweep_ring trial 0: hypothesis row 1 0000016e5e591a88 expected 0100016e5e591a88 (mismatch 0, expected 256) (at 113204.933 ns)

The ten other runs are those of ``design.json`` and ``ring_fill``. With ``+seed=1`` to ``+seed=24``, which move the clocks' phases and the table contents, the RTL passed every time and the mutant failed in trial 0 every time. The same held from an all-ones start (seed 1) and from random starts (``+verilator+rand+reset+2``, seeds 1 to 6 on the RTL, 2 and 3 on the mutant). On the RTL the probe saw the ring access two cycles after the dispatch start in trial 0 and one and three cycles after it in trials 1 and 2 (seeds 1 to 3), with the sweep's read of row 1 in the cycle before every dispatch start. The placement checks were seen to fail in scratch copies of the bench, one with a 40% gap in the ring bytes (``placed read has 4 bytes left one edge early``) and one with a 50% gap in the sample stream (``snapshot in at cycle 5739, after the planned run write``).

The bench then passed in ``signoff run signoff/asi_top.toml --only bench --out build/hypflight/bench -j 2``:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 99 s
           note: the runs took 68 s in all; over 40 s makes gatesim and mutants slow
   SIGNOFF PARTIAL asi_top (not signed off): 1 passed; not run: lock, design, coverage, mutants, ...

No mutant run (``--only mutants``) and no gate simulation has been made with ``sweep_ring``, so the counts of m5 stand until the next mutant run. The partition's configuration (``designs/asi_corr.json``) does not list the run.

Segment flags
~~~~~~~~~~~~~

``end_last`` (in ``asi_corr``, drawn at the top) and the store's ``segment_last`` (drawn in the partition) are read only in ``start_update``, and only as ``segment_last & segment_complete``. Both are loaded by the same dump from ``end_last`` and ``end_complete``, which are loaded in the same segment-end cycle, ``end_complete`` from ``in_last``. The replay raises ``smp_last`` only with sample 2,047 of a pass, counted without a gap from the pass's ``smp_first``: its sample counter steps once a cycle while the pass is active, a new pass starts only after sample 2,047, and a sample reset drops ``smp_valid`` and restarts at sample 0. So ``in_last`` is 1 only where ``in_count`` is 2,047, whose bits 10:8 are 7, and ``end_complete`` implies ``end_last``. Stuck at 1, either flag leaves ``start_update`` as it was. The partition's own assertion (``in_last`` only at ``in_count`` 2,047) states the same and held in every bench run. The partitions are tested only where they stand, so the argument holds for the partition's draw too.

Lane tap-0 sign
~~~~~~~~~~~~~~~

``chip_late`` feeds only ``negate[0]`` and ``negate[1]``, the sign of the tap-0 I and Q terms. Inverted, every term added to ``sum_i0`` and ``sum_q0`` is the two's complement negation of the original (``value ^ 16'hffff`` plus 1), and both sums restart together, so the mutant's tap-0 sums are the exact negation of the design's modulo 2\ :sup:`16`. The store uses a sum only through its size, ``x[15] ? -x : x`` on 15 bits, and that size is the same for ``x`` and ``-x`` at every 16-bit value (at ``16'h8000`` both give 0). Magnitudes, stored rows and results are therefore equal for every input.

Lost resets
~~~~~~~~~~~

``run_armed`` is read only by the next state of ``run_swept``, and its own next state is 0 whenever CONTROL.run is 0. The core reset clears run and holds ``run_swept`` at 0, and run stays 0 after the release until a ring write sets it, which needs 16 quiet ring cycles and a whole packet. So whether the lost reset leaves ``run_armed`` at its old value or lets it follow its next state, it is 0 from the first core clock edge after the release at the latest, and ``run_swept`` is 0 until then in both designs.

``insert_valid`` has next state 0 while the sorter's flush is 1. The flush includes the core side's ``sample_clear``, the inverted output of the two-stage synchronizer of ``sample_rst_n``, which the core reset clears, so the flush is 1 during the whole core reset and for 511 cycles after it. Its readers are ``list_valid`` and ``last_insert``, which the core reset holds and the flush clears at the first edge after the release, ``last_clear`` forcing ``better`` to all ones in the cycle after, and the writes of ``list_data``, which go to entries whose valid bits are 0 and which no compare and no peak word reads while they are invalid. An entry becomes valid only together with new data. So the mutant differs from the design only in entries that never show.

The state in which these registers matter, a core reset with run set and with results being inserted, is reached by ``allrows`` (a core reset 2,690 core cycles after the last word of a snapshot, among the insertions of pass 0 of table 1) and by ``reset_core`` (a core reset in the middle of a pass). A temporary probe saw ``insert_valid`` and ``run_armed`` both at 1 when the core reset of ``allrows`` fell, and ``run_armed`` at 1 at the second core reset of ``reset_core`` (seed 1, zero start). Both mutants survive those runs, as the proof says they must.

Resets from a random start
--------------------------

The bench judges ``peak_tvalid``, ``ring_out_valid`` and ``sample_tready`` from 1 ps after the assertion of their own domain's reset to its release, and from the third edge of their clock after the assertion of a reset that reaches them through a synchronizer (``core_rst_n`` for ``ring_out_valid`` and ``sample_tready``). The runs ``reset_core``, ``reset_sample`` and ``reset_ring`` start with their own reset alone, the others with all three together, always 0.1 ns after time 0 and before any clock edge. When the core reset is not among the first, it follows 0.5 ns later.

The RTL was run from random starts with the bench that signoff built for run ``bench_top2`` (``build/tb_work/bench_top2/bench/obj/bench``), adding ``+verilator+rand+reset+2 +verilator+seed+N`` to each run's command. The netlists were run on commit 38c1359 with ``signoff run signoff/asi_top.toml --only gatesim --out build/tb_work/gates_top2 -j 2`` and the same for ``asi_corr`` (``gates_corr``, ``-j 1``), which start every run of ``design.json`` from three random seeds and from all ones. The gate runs leave out the extra bench ``ring_fill``.

.. list-table::
   :header-rows: 1

   * - Level
     - Runs
     - Outcome
   * - RTL, ``tables`` (all resets first)
     - seeds 1 to 10
     - fails from seeds 1, 4 and 5
   * - RTL, ``reset_core`` (core first)
     - seeds 1 to 10
     - fails from seed 1
   * - RTL, ``reset_sample`` (sample first)
     - seeds 1 to 10, 22, 32
     - fails from seeds 1, 22 and 32
   * - RTL, ``reset_ring`` (ring first)
     - seeds 1 to 10
     - fails from seeds 1, 4 and 5
   * - RTL, ``tables``
     - all ones
     - passes
   * - top netlists (synthesized and final) with the partitions' RTL
     - every run, seeds 1 to 3 and ones
     - passes (``gates_top2``, 18 of 18)
   * - partition netlists (synthesized and final) in the top's RTL
     - every run, seeds 1 to 3 and ones
     - fails from seed 1 in every run, passes from seeds 2, 3 and ones (``gates_corr``)

Every failure is at the assertion of the first reset, before the first clock edge:

.. list-table::
   :header-rows: 1

   * - Failure
     - Runs
   * - ``peak_tvalid high during core reset (at 0.101 ns)``
     - RTL ``tables`` and ``reset_core`` seed 1, partition gate runs from seed 1 except ``reset_sample`` and ``reset_ring``
   * - ``peak_tvalid high during core reset (at 0.601 ns)``
     - RTL ``reset_sample`` seed 1, partition gate runs of ``reset_sample`` from seed 1
   * - ``ring_out_valid high during ring reset (at 0.101 ns)``
     - RTL ``tables`` seeds 4 and 5, RTL ``reset_ring`` seeds 1, 4 and 5, partition gate runs of ``reset_ring`` from seed 1
   * - ``sample_tready high during sample reset (at 0.101 ns)``
     - RTL ``reset_sample`` seeds 22 and 32

The cause was found with a temporary probe (not kept). In each failing start, stage 1 of the reset synchronizer of that domain (``u_reset_ctrl.u_core_reset``, ``u_ring_reset`` or ``u_sample_reset``) starts at 0. The synchronized reset is then low from time 0 and does not fall when the pin does, so the registers behind ``always_ff @(posedge clk or negedge rst_n)`` do not run until the first clock edge of their domain, and the output keeps its random start value of 1 until then (8.52 ns for ``peak_tvalid`` and 29.93 ns for ``ring_out_valid`` from seed 1, 24.73 ns for ``sample_tready`` from seed 22). For ``sample_tready`` the register that stays is ``u_reset_ctrl.u_core_in_sample``, which ``sample_reset_n`` clears. A flip-flop with an asynchronous clear is held by the level in silicon, and the top's own netlists pass from the same starts. The partition's gate runs fail because the top around the partition is simulated as RTL. This is the failure that the mutant run from a random start met at 9 ns: it is in the design without a mutant.

The RTL is frozen and was not changed. The failing runs stay in. The partition's gate simulation now fails in a whole signoff run of ``asi_corr`` and needs a row ``asi_corr:gatesim`` in ``signoff/pending`` (the command accepts only one list of open items, so it cannot stand in ``tb/pending``), which has not been added yet. The RTL runs from random starts are not part of any signoff check, because the command runs the RTL from zeros in ``bench`` and from ones in ``mutants``. The cross-domain rule was seen to fail with a bench that judged one edge early: after one ``sample_clk`` edge ``sample_tready`` was still high in ``reset_core`` and ``reset_min``, and after two ``ring_clk`` edges ``reset_min`` received ring bytes during a core reset.

Mutant check of the top's sign-off run on h6
--------------------------------------------

The whole sign-off run of the top on h6's layout from a working tree of commit c7fd28c, the first with ``sweep_ring`` among the runs of ``design.json``, drew a new sample. It caught 29 of 30 in the general draw (one more proved equivalent) and 18 of 20 in control logic. Without the extra bench ``ring_fill`` the figures are 93.3% and 90.0%. The two survivors are ``u_corr_sw.end_last`` stuck at 1 and ``u_scheduler.run_armed`` without reset, whose proofs are above. ``sweep_ring`` caught five mutants of that draw (for example ``u_sweep.held_doppler[11]`` inverted). The sweep's ``hyp_flight[1]`` mutant was not drawn, so it has not yet been judged by a mutant run.

Mutant checks of release 1.3 (k7 and t9)
----------------------------------------

The partition's sign-off run inside clean run k7 caught 28 of 30 mutants in the general draw and 18 of 20 in control logic. The survivors are ``g_lane[2].u_lane.chip_late`` inverted, which was known, and ``u_reset_hold.stage[0]`` stuck at 0. With that stage stuck, the partition's registers take ``rst_n`` at its assertion, as they did before release 1.3, which moves the code SRAMs' pins between edges when a core reset asserts. The bench sees only the top's ports and cannot tell. The SRAM pin check's bad case ``tests/cases/sram_pins_bad_corr`` is this mutant written out, and the check fails on it (``doc/checks.rst``), so the test that kills it exists outside the sign-off command's bench.

The top's sign-off run of trial t9, whose layout k7 repeats byte for byte up to its ECO database, caught 29 of 30 and 19 of 20. The CI run of the same RTL drew ``u_corr_nw.reset_held_n`` stuck at 0 in ``rst_n | reset_held_n``, the same fault of the partition's reset, which survived there for the same reason.
