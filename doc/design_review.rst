Design review
=============

Each finding below is a concrete case in which the plan, as it then stood, failed. Rows R1 to R14 come from the review of the plan against the statement of work. Rows S1 to S5 come from the second review, which held the specification of ports, registers and resets against the plan. Row C1 is a fault of release 1.0 found after its sign-off, row C2 a fault that its fix brought with it in release 1.1, rows C3 to C5 faults of release 1.2, and row C6 a fault of release 1.4.1 and the releases before it, found in a DRC run outside the sign-off command. The plan and the specification have been corrected for every accepted finding.

Each row names the bench run or flow run that covers it, and a row is closed when that run passes.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 34 15

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A lane with one pair of code registers cannot hold the last word of its old hypothesis and the first two of its new one around a pass boundary. Four lanes of one partition at code phases 1, 65, 129 and 193 of one code need four first words from one code SRAM within two cycles, and a new phase on the last chip of a word needs its second word two samples after ``smp_first``.
     - serious
     - Every lane has an active and a shadow code pair. The shadow pair is fetched with the shadow hypothesis during the previous pass and swapped in at ``smp_first``. Even and odd code words are interleaved over the two code SRAMs. The extra flops are in the first cell count.
     - bench run ``reset_ring``, which runs the phase63 case (phases at 63 mod 64 chips, four lanes of one partition on one code, back-to-back passes)
   * - R2
     - The host holds ``peak_tready`` low for more than about 1,950 cycles while a list is sent. Results of the next pass then either move entries under a held ``peak_tdata``, which AXI4-Stream forbids, or are lost.
     - serious
     - At the end of a table the list is copied into a 16-entry output buffer and the working list is cleared. The stall rule was tightened again by S1.
     - bench run ``predchange``, whose host holds ``peak_tready`` low across more than two tables
   * - R3
     - At L = 12 or 18, dealing hypotheses in index order gives one partition 72 hypotheses for a 64-row store. At L = 16, using ``hyp_index[5:0]`` as the row puts rows 0, 64, 128 and 192 on one store row of one partition.
     - serious
     - Partition p serves rows 64p to 64p+63, the store row is the index modulo 64, and a table takes ceil(64 / L) passes with idle lanes in the last.
     - bench runs at L = 12 (every list of every case matches the model); the reference model's deal test covers L = 12, 16 and 18
   * - R4
     - The host rewrites a satellite's prediction or a hypothesis row while the array runs. With the mismatch computed only when a table starts, every later list ranks by the old prediction, and the host cannot compute the mismatch itself.
     - serious
     - The scheduler rewrites every row's mismatch in a sweep through the table cycles that dispatch leaves free (512 of about 1,980 per pass), so a ring write reaches the ranking within two passes. The outcome of a ring write meeting the sweep on one row is specified.
     - bench run ``predchange``
   * - R5
     - ``sample_rst_n`` is pulsed while the core replays half 0 and half 1 is full. The writer restarts on half 0 and overwrites it while it is read, and the two sides disagree about the halves afterwards. A core reset alone replays passes that were already summed.
     - serious
     - A reset on either side clears both sides of the snapshot handshake through a reset synchronizer. Both sides restart with both halves empty on half 0, and the table in progress is abandoned with its results. The reset length covers the other domain's synchronizers.
     - bench runs ``reset_sample``, ``reset_core`` and ``reset_min``
   * - R6
     - ``ring_rst_n`` alone moves the ring FIFO's write pointer from Gray 0111 to 0000, so the core side can read 13 stale entries and the hub completes a packet from them, which may write a code SRAM. A core reset alone delivers bytes a second time.
     - serious
     - Either reset clears both sides of both ring FIFOs, and the hub drops a partial packet. The ring reset length, the idle time after release and the loss of bytes sent during a reset are specified.
     - bench runs ``reset_ring`` and ``reset_min``
   * - R7
     - The three partition SRAMs are each 784 um long with every pin on that edge. A partition edge of about 1,250 um takes only one of them, so the store had no place with its pins facing the lanes.
     - serious
     - Code 0 lies along the outer south edge, code 1 is rotated along the outer west edge and the store is rotated along the channel edge from the outer corner. The chain and ring pins lie on the spine edge near the channel corner. Rotated SRAMs take their supply from TopMetal1 through stacked vias.
     - placed partition picture and the floorplan check in CI
   * - R8
     - With the central pins and clock taps at a quarter of the die width (about 635 um), those of the two west partitions lie behind the snapshot SRAM block, which reaches about 650 um or more. A strip of 24 um is left for about 100 signals, the rails and the tap buffer.
     - serious
     - The central pin group and ``core_clk`` are placed 350 um from the channel edge, which puts them 370 um either side of the die centre, clear of the snapshot block and the hypothesis table in every placement. The H-tree stubs move with them.
     - placed top picture and the tap-arrival report
   * - R9
     - The non-coherent store is never cleared. The first update after power-up adds to unknown data, and ``peak_tvalid`` becomes unknown in a four-state simulation.
     - minor
     - Every store row has a valid bit, cleared by reset, so the first update of a row is a write.
     - four-state reset simulation
   * - R10
     - A row's sum grows with every snapshot against a fixed threshold, and a strong signal overflows the magnitude field after about 8 snapshots.
     - minor
     - A dwell of 1 to 8 snapshots, set over the ring, restarts each row's sums. The 19-bit sums hold eight pass magnitudes, so they cannot overflow.
     - bench run ``longdwell``
   * - R11
     - The SRAM hold times were given for the wrong pins and the two-port read time was understated. The option of clocking the SRAMs early needs about 0.9 ns, which the 0.6 ns skew target cannot give.
     - minor
     - The SRAM budgets were derived again from the Liberty views, the early clock was dropped, unused bit masks are tied high and a two-cycle snapshot read is kept as the fallback.
     - placed timing at slow and fast
   * - R12
     - The SRAMs have a fast view only at 1.32 V and -55 C, while the cells' fast corner is -40 C.
     - minor
     - The plan states the mix, and timing figures at that corner are marked.
     - placed timing at fast
   * - R13
     - A core reset in the middle of a peak list ends it without ``peak_tlast``.
     - minor
     - The specification says that the host discards such a list.
     - bench run ``reset_core``
   * - R14
     - The 3.2 ns output budget of the peak stream was read as capping insertion delay at about 3.5 ns, counting the launch clock latency against the budget.
     - rejected
     - Not a fault. Port budgets count from the mean clock arrival at the port registers, so the latency cancels. The port registers must stay within 300 ps of that mean.
     - port budgets and port register skew in placed timing at slow and fast
   * - S1
     - With the peak stream stalled, the results of the next table were ranked into a list that was complete but not yet copied out.
     - serious
     - The last pass of a table is dispatched only while the output buffer holds no unsent list, so the table's list finds the buffer free when it completes, and with the host stalled the replay holds before that pass.
     - bench run ``predchange``, whose host holds ``peak_tready`` low across more than two tables
   * - S2
     - A hypothesis row rewritten over the ring inherited the non-coherent sum of the old hypothesis in its store row.
     - serious
     - The first dispatch of a row after a ring write to it carries the restart bit (``hyp_data`` bit 63), and the lane restarts the row's sums.
     - bench run ``reset_core``, which runs the rewrite case
   * - S3
     - A reset of one domain asynchronously cleared flops that fed running logic in another domain.
     - serious
     - The other domain takes the reset through a two-stage synchronizer on both edges and uses it as a synchronous clear. Pointer and flag synchronizers have three stages, so the clear arrives before any stale value.
     - bench runs ``reset_min``, ``reset_ring`` and ``reset_sample``, and the crossing check at sign-off
   * - S4
     - A sample reset alone left half a table in the working list and in the dwell sums.
     - serious
     - The table in progress is abandoned as a whole, results in flight are dropped and every row restarts its sums at its next dispatch.
     - bench run ``reset_sample``
   * - S5
     - ``sample_tlast`` had no stated effect, and a core reset could shift every later snapshot against the host's snapshot boundaries.
     - serious
     - The writer realigns on ``sample_tlast``. An early one restarts the same half, and after a missing one the writer drops words up to the next ``sample_tlast`` and then restarts the same half. A core reset empties both halves and restarts the writer at word 0 of half 0.
     - bench runs ``reset_ring`` (early, one-word and late ``sample_tlast``) and ``reset_core``
   * - C1
     - Release 1.0 met the skew target over the register clock pins only. Its SRAM clock pins arrived up to 2.3 ns (top) and 0.91 ns (partition) before the latest register at slow, which gives 2.745 ns of skew over every ``core_clk`` sink at slow and 1.163 ns at fast, against 0.6 ns (the clock arrival check on the clean run k3, ``runs/clock_k3_every_sink.txt``). The clock arrival check had left the SRAM clock pins out, and the tree builder's macro tree had clocked them early, so the SRAM inputs never needed the plan's hold delays.
     - serious
     - The clock arrival check counts every ``core_clk`` sink and fails on k3. The SRAM clock pins are taken off the clock net before the tree is built and hung beside the leaves of their output registers, and the ECO stage adds a chain ahead of any SRAM clock pin that routing leaves early. The SRAM inputs take their hold delays from hold repair.
     - clean run k4, clock arrivals at slow and fast
   * - C2
     - The top balances its registers on placement parasitics to the tap arrival plus the mean of the partition views' minimum and maximum clock tree path. In release 1.0 the view's mean lay 0.25 ns under the copies' mean register arrival and extraction made the top 0.15 ns later than its estimate, errors that cancelled. Once the SRAM clock pins joined the register tree the views' mean rose to within 0.04 ns of the copies', and in clean run k4 the top's registers came out 0.15 ns after the copies'. The outputs of ``u_corr_nw`` into them then missed their minimum port budgets by up to 0.204 ns (slow), although flat hold on those paths is met.
     - serious
     - Fixed in release 1.2 (commit cc373bd). The partition's views stage writes the copies' mean register arrival for each corner, and the top's tree step balances to it. The ECO stage measures the top against the copies on the extracted layout and takes delay buffers off the root of the top's tree while the top is more than 50 ps late (four buffers, from 0.192 ns to 0.015 ns late at slow on the extracted route, in k5). The top's tree and ECO stages repair hold to the copies' minimum port budgets, with more hold uncertainty at the registers behind a pin short of its budget, for the repair only.
     - closed: clean run k5, port budgets met in both modes at slow and fast in all four placements (least margin +0.057 ns; ``res_out_*`` and ``ring_out_*`` minimums of ``u_corr_nw`` +0.096 ns and +0.287 ns at fast)
   * - C3
     - Tables run back to back with a snapshot waiting. From cycle 16 of table T's last pass the scheduler dispatches the first pass of table T+1. A ring write of CONTROL = 0 between about cycle 100 and 2,000 of that pass still lets T+1 run all six passes and send its list about 12,300 cycles after the clear, so a host that rewrites rows or codes after T's list has a whole table running under its writes.
     - serious
     - Fixed in release 1.3. A first pass starts only while run has stayed set since its dispatch began, and a dispatched first pass is dropped when run is cleared. The restart bits that its dispatch cleared are set again. The specification says which table is in progress.
     - closed: bench run ``run_stop``, passing in k7 at RTL and gate level
   * - C4
     - ``core_rst_n`` falls 0.2 ns before the ``core_clk`` edge at which a ring write reaches ``u_code0``. The reset synchronizer cleared the core registers at the assertion, so ``A_WEN`` fell and ``A_ADDR`` switched inside the SRAM's setup window. The same held for the hypothesis and prediction tables and for reads in flight, although a core reset keeps all their contents.
     - serious
     - Fixed in release 1.3. The core registers of the top and of each partition take the reset's assertion through a two-stage synchronizer of their own level, so they enter the reset just after a ``core_clk`` edge, and both levels release together. Only ``peak_tvalid`` still falls at the assertion. The design's assertions hold while the reset pin is inactive, because the registers may start from any state until the reset has acted. Fixed on the layout in release 1.4: the reset tree, the registers' clear and the logic behind them still reached the partitions' SRAM pins up to 2.33 ns past the next edge's setup time at slow, so each single-port SRAM's ``A_MEN`` is now its request ANDed with the reset in one gate, which falls in the asserting cycle through an ordinarily timed path; the SRAMs' timing views check the other pins only while ``A_MEN`` is 1.
     - closed: bench run ``reset_sram`` and the SRAM pin check at RTL (``doc/checks.rst``), which fail on the earlier reset, and the core reset check ``reset-sram-timing`` on the sign-off netlists of the clean run k11 (least slack +2.710 ns setup and +1.134 ns hold at slow, +0.386 ns hold at fast), which fails on release 1.3's layout
   * - C5
     - The statement of work puts the partition's grid on Metal5 and TopMetal1. The partition's core grid was Metal1 rails joined straight to TopMetal1, with Metal5 straps only over ``u_code0``.
     - minor
     - Fixed in release 1.3. Metal5 straps lie over rail pairs every 16 rows and join the rails and TopMetal1 through the rails' stacks, drawn after pdngen (``doc/floorplan.rst``).
     - closed: the partition's sign-off run in clean run k7 (grid, IR drop, DRC, LVS and routing passed with the straps)
   * - C6
     - The top's VDD and VSS straps on TopMetal2 are 8 um wide and stood 4.0 um apart in each pair, across the whole die. The kit's recommended rule TM2.bR asks for 5.0 um beside a line wider than 5.0 um over a parallel run of more than 50 um, so each of the 57 pairs broke it. The sign-off command's DRC did not report it, since the kit's deck codes the rule so that it finds no pair.
     - serious
     - Fixed in release 1.4.2. The pairs stand 5.0 um apart (``flow/top/pdn.tcl``), and the own check ``tm2-wide-space`` judges the rule on the top's GDS with shielding off (``doc/checks.rst``).
     - closed: ``tm2-wide-space`` on the top's GDS of the clean run k11 (no marker); it gives the 57 markers on the straps drawn 4.0 um apart
