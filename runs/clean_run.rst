Clean runs
==========

Clean run k11
-------------

Run k11 is ``make signoff`` from a fresh clone of commit dfdad40 at eight threads, started at 13:06 on the machine's clock and run to its end without a stop or a change in its build (16:15). Release 1.4.2 is this run's layout. The machine was a new one, whose build folder started empty, so both levels were built from synthesis on.

Commit dfdad40 changes one line of the top's grid stage: the VDD and VSS straps of each TopMetal2 pair stand 5.0 um apart instead of 4.0 um, since a DRC run of commit 4cdaaba from a clean checkout had found 57 markers of the kit's recommended rule TM2.bR on the pairs. The partition's flow is unchanged, and its sign-off figures equal k10's record in every digit that it holds; the top's placement, tree and routing follow from the moved straps and differ from k10's (setup +0.091 ns against +0.100 ns, cell area 426,487 um2 against 426,504 um2). The grid stage fed each net at 114 strap ends, as before.

The sign-off command inside the run::

    SIGNOFF PASS asi_corr: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS asi_top: 31 passed; not applicable: frozen, rebuilt, faults

Its record check held the top's figures to k10's record and passed (setup +0.091 ns against +0.0995 ns, within 2% of the period); the excepted endpoints are 1,898 and the timed ones 17,198, as in k10. ``signoff run signoff/asi_top.toml --record`` on k11's build, in its own output folder (16:32 to 16:56), then wrote the top's figures to the record (``SIGNOFF PASS asi_top: 30 passed``, the record check not applicable while it writes); they equal the figures of the run inside k11. The partition's rows stand, since its figures equal k10's (commit e71a1d0).

Every own check of dfdad40 passed inside the run (``runs/final_checks.rst``), and ``make signoff`` ended with exit status 0. The own check ``tm2-wide-space`` was written while k11 ran; ``make tm2-wide-space`` from commit 378b9c5 (the flow stages of dfdad40, so the build's stamps held) passed on k11's top GDS at 16:16 (``runs/tm2_wide_space.txt``). The sign-off command's DRC of the top logged ``Executing rule TM2.bR`` in its run of the kit's deck and reported no marker, as it had on the 4.0 um pairs.

``signoff run --release`` of both levels on k11's build from a clone of 378b9c5, whose record still held k10's figures for the top, each with its own output folder, then gave (16:16 to 16:27 and 16:32)::

    SIGNOFF PASS asi_corr: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS asi_top: 31 passed; not applicable: frozen, rebuilt, faults

Clean run k10
-------------

Run k10 is ``make signoff`` from a fresh clone of commit c40a4af at eight threads, started at 01:18 on the machine's clock and run to its end without a stop or a change in its build (03:11). Release 1.4.1 is this run's layout.

Before it, the divergence between k9 and trial t10 was traced. Three runs of the partition's detailed placement stage from k9's ``4_place_global.odb`` at four threads, with the tool's ``optimize_mirroring``, ended at 2,054,724.4, 2,054,724.3 and 2,054,724.4 um of wire length; their DEF files differ in the orientation of two flops of lane 6 (``word_1_even[20]`` and ``[44]``, S against FS and N against FN), and the first and third equal t10's DEF, the second k9's. The tool takes its nets from a table keyed by object address and sorts them by half-perimeter with an unstable sort, so nets of equal length come in an order that changes with the addresses. The top's sign-off audit of k9 and t10 differs in shift mode only: the reset ports' ``set_max_delay`` and ``set_false_path -hold`` cover 854 endpoints in k9 and 855 in t10, the difference being the antenna diode ``ANTENNA_29`` that t10's router put on a net of the reset distribution; that gives the two excepted endpoints between 1,896 and 1,898.

Commit c40a4af replaces the step by ``flow/common/mirror.tcl``, the same method with nets ordered by half-perimeter and then by name. Two runs of each level's stage at eight threads from t10's global placement (the partition's equal to k9's) gave byte-identical DEF files, equal to t10's at both levels (13,189 cells mirrored in the partition, 9,028 at the top, as the tool had mirrored in t10). The record went back to t10's figures.

Every database of both levels in k10 from synthesis to ``8_final.odb``, the final DEF files, every SPEF of the ECO and views stages (apart from its date line), the own checks' reports in ``build/reports`` and every sign-off figure apart from the simulators' run times are byte-identical to those of t10. ``strmcmp`` finds no difference between k10's and t10's ``final.gds`` at either level (exit status 0).

The sign-off command inside the run::

    SIGNOFF PASS asi_corr: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS asi_top: 31 passed; not applicable: frozen, rebuilt, faults

with the record's counts equal (1,898 excepted and 17,198 timed endpoints at the top). ``signoff run --release`` of both levels on k10's build from a clone of c40a4af, each with its own output folder, then gave (03:13 to 03:21 and 03:24)::

    SIGNOFF PASS asi_corr: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS asi_top: 31 passed; not applicable: frozen, rebuilt, faults

Every own check passed inside the run (``runs/final_checks.rst``), and ``make signoff`` ended without an error.

Clean run k9
------------

Run k9 is ``make signoff`` from a fresh clone of commit f0831b9 at eight threads, started at 22:04 on the machine's clock and run to its end without a stop or a change in its build (23:54). Release 1.4 is this run's layout. It carries the SRAM enable gate, the ECO fixes found in trial t10 and the record renewed from t10 (``runs/backend.rst``).

Synthesis, the floorplan, the grid and global placement are byte-identical to t10's. The detailed placement is not: its mirroring step ended at 2,054,724.3 um of wire length where t10's ended at 2,054,724.4 um, and every later stage differs. The partition's ECO balanced the registers from 2.942 to 3.585 ns at slow (t10: 2.917 to 3.630 ns).

The sign-off command inside the run::

    SIGNOFF PASS asi_corr: 30 passed; not applicable: frozen, rebuilt, levels, faults
    FAIL  record       15 of 16 items passed, 0 s
            fail excepted_endpoints: 1896, recorded as 1898 (within 0.02)
    SIGNOFF FAIL asi_top (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults

The record held t10's figures, and the count of excepted endpoints, which the record holds exactly, moved with the layout. Commit 3f7c493 renewed both levels' figures from k9. ``signoff run --release`` of both levels on k9's build from a clone of 3f7c493, each with its own output folder, then gave (00:02 and 00:06)::

    SIGNOFF PASS asi_corr: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS asi_top: 31 passed; not applicable: frozen, rebuilt, faults

Every own check passed inside the run: flat timing at both corners (whole design setup +0.171 ns at slow, hold +0.197 ns at slow and +0.064 ns at fast, every hop met), clock arrivals (skew 0.517 ns and 0.231 ns over 38,017 sinks, insertion 4.239 ns and 1.809 ns, taps within 0.022 ns), hold share (6.45% and 6.05%), utilization (55.9% at the floorplan) and channels (39.84 um), the top's floorplan check, the reset simulation, the SRAM pin check, the core reset check (least slack +2.469 ns setup and +0.951 ns hold at slow), scan shift of both levels, and the port budgets in both modes at both corners (least margin +0.080 ns). ``make signoff`` ended with exit status 2, for the top's record alone.

Clean run k6
------------

Run k6 is ``make signoff`` from a fresh clone of commit 7b2942d at eight threads, started at 14:15 on the machine's clock. It was the first clean run of release 1.3's RTL and flow (``CHANGES.rst``).

The partition was built with the Metal5 straps and its own reset synchronizer. Its second ECO round found the extracted layout met (setup +0.16 ns, hold +0.04 ns) and kept it. Its sign-off run passed 29 checks, among them DRC, LVS, the grid, IR drop, antennas, crossings, the gate-level runs from random starts and the mutants, and failed the record alone::

    FAIL  record       14 of 15 items passed, 0 s
            fail setup_slack_ns: 0.1602, recorded as -0.004146 (within 0.143)
    SIGNOFF FAIL asi_corr (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The record's figures were those of release 1.2's partition, and the straps and the synchronizer moved them. They were renewed from k6's run (commit 65900f3), whose partition flow is that of k7.

The top stopped in its ECO after the trim's first round had taken two buffers off the root of its tree::

    top tree round 1: offset +0.125 ns at slow, +0.033 ns at fast
    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

Inside the incremental global route, the router updated a net that ``remove_buffers`` had joined from its old wire, which missed the moved pin. The own checks that need the top then failed for want of its database, and the others passed (hold share of the partition 5.26%, the reset simulation, the SRAM pin check, scan shift of the partition). The trim now runs ahead of the incremental route and takes the wires off the nets that it joins (commit 65900f3). A copy of k6's routed top with that change is trial t9 (``runs/backend.rst``).

Clean run k7
------------

Run k7 is ``make signoff`` from a fresh clone of commit 24b14cb at eight threads, started at 15:43 on the machine's clock and run to its end without a stop or a change in its build (17:24). Release 1.3 is this run's layout.

The partition's databases and views are byte-identical to k6's, and its second ECO round kept the first one's database. The top's databases are byte-identical to trial t9's from ``7_eco.odb`` on (t9 ran the ECO at six threads on k6's routed top). Stage times: partition synthesis to detailed placement 1.1 minutes, clock tree 1.3, route 18.3, extraction and ECO 18.4, the second round's extraction and check 1.9, fill, GDS and views 3.5; top placement 2.1, H-tree and clock tree 2.7, route 10.6, ECO 7.6, second round 3.5 (one delay cell at a snapshot SRAM's ``B_ADDR[2]``, and setup repaired from -0.10 ns), fill, GDS, views and taps 3.5. The partition's sign-off run took 17 minutes and the top's 15.

The sign-off command inside the run::

    SIGNOFF PASS asi_corr: 30 passed; not applicable: frozen, rebuilt, levels, faults
    FAIL  record       13 of 16 items passed, 0 s
            fail cell_area_um2: 4.2023e+05, recorded as 4.0603e+05 (within 8.12e+03)
            fail excepted_endpoints: 1894, recorded as 1898 (within 0.02)
            fail synth_cells: 16103, recorded as 15695 (within 314)
    SIGNOFF FAIL asi_top (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults

The top's record held release 1.2's figures. Commit 3b1332c renewed them from t9's sign-off run, whose figures equal k7's in every recorded item, and commit eb5a508 added the pending row of the reset probe. ``signoff run --release`` of both levels on k7's build from a clone of eb5a508, each with its own output folder, then gave::

    SIGNOFF PASS asi_corr: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS asi_top: 31 passed; not applicable: frozen, rebuilt, faults

Every own check passed inside the run: flat timing at both corners (whole design setup +0.106 ns at slow, hold +0.115 ns at slow and +0.045 ns at fast, every hop met), clock arrivals (skew 0.459 ns and 0.199 ns over 38,017 sinks, insertion 3.787 ns and 1.606 ns, taps within 0.008 ns), hold share (5.26% and 4.91%), utilization (55.9% at the floorplan) and channels (39.84 um), the top's floorplan check, the reset simulation, the SRAM pin check, scan shift of both levels, and the port budgets in both modes at both corners. Clean run k8 is ``make signoff`` from a fresh clone of commit ec4dc2b, which carries the renewed record, at eight threads, started at 17:15 and run to its end without a stop. Its databases are byte-identical to k7's (routes, ECO rounds and final databases of both levels compared by checksum). The sign-off command gave SIGNOFF PASS for ``asi_corr`` (30 passed) and ``asi_top`` (31 passed, levels and record among them). Every own check passed, and ``make signoff`` ended with exit status 0 at 18:55.


Clean run k5
------------

Run k5 is ``make signoff`` from a fresh clone of commit cc373bd with an empty build folder, at eight threads (``THREADS=8``), started at 01:14 on the machine's clock and run to its end without a stop or a change in its build. Commit cc373bd balances the top's tree to the copies' mean register arrival, trims the top's tree on the extracted layout in the ECO stage and repairs hold to the copies' minimum port budgets (``doc/clock.rst``). Release 1.2 is this commit and this run.

.. list-table:: Stages of k5 (from each stage's input stamp to its database)
   :header-rows: 1

   * - Level
     - Stage
     - Minutes
   * - ``asi_corr``
     - synthesis, floorplan, grid, global and detailed placement
     - 3.2
   * - ``asi_corr``
     - clock tree
     - 4.5
   * - ``asi_corr``
     - global and detailed route
     - 57.3
   * - ``asi_corr``
     - extraction at slow and fast, ECO
     - 3.2, 27.9
   * - ``asi_corr``
     - fill, GDS, timing views (slow, typical, fast)
     - 8.6
   * - ``asi_corr``
     - ``signoff run`` (02:59 to 03:42, beside the top's build)
     - 43
   * - ``asi_top``
     - floorplan, grid, global and detailed placement
     - 4.9
   * - ``asi_top``
     - H-tree and clock tree
     - 4.9
   * - ``asi_top``
     - global and detailed route
     - 25.1
   * - ``asi_top``
     - extraction at slow and fast, ECO
     - 6.8, 14.1
   * - ``asi_top``
     - fill, GDS, views, tap report
     - 8.1
   * - ``asi_top``
     - ``signoff run`` (04:03 to 04:48)
     - 45
   * - both
     - own checks (``make -k own-checks``)
     - 34

The partition's databases, GDS aside, and its timing views are byte-identical to those of k4: the partition's flow changed only where the ECO stage acts at the top and where the views stage writes its mean register arrival (2.7216 ns early and 3.0081 ns late at slow, 1.1750 ns and 1.2987 ns at fast). The top's databases are byte-identical to those of the trial h9 (``runs/backend.rst``), which ran on four threads.

The top's tree stage balanced its registers to 3.655 ns at slow on the placement estimate (3.626 ns reached) and added 304 hold buffers, and 29 more for the copies' output budgets (17 pins short by up to 0.063 ns of the 50 ps margin before, none after). On the extracted route, the ECO stage read the top's registers 0.192 ns after the copies' at slow (0.054 ns at fast), took four buffers off the root chains in two rounds (``clkbal_22``, ``clkbal_17``, ``clkbal_18``, ``clkbal_23``) and left the top 0.015 ns and 0.004 ns late. It added 141 hold buffers, and every budget figure at the copies' pins then kept the margin (least +0.051 ns). Detailed routing ended with no router or antenna violation. The tap report passed at both corners: late arrivals within 19 ps at slow and 5 ps at fast, every branch on its planned layer, the feed reaching the root's input by 28.5 um of Metal4 (pin access), and the top's own registers at a mean of 3.632 ns at slow and 1.523 ns at fast.

The sign-off command passes at both levels inside the target, each record within 2% of ``runs/signoff.csv``:

::

    PASS  record       15 of 15 items passed, 0 s
    figures: bench_pass_cycles=2048 synth_cells=27975 die_area_um2=1.7996e+06 core_area_um2=1.7793e+06 cell_area_um2=9.754e+05 wire_length_um=2.7914e+06 power_mw=48.587 period_ns=7.142 setup_slack_ns=0.059599 hold_slack_ns=0.039897 timed_endpoints=36058 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS asi_corr: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  record       16 of 16 items passed, 0 s
    figures: bench_pass_cycles=2048 synth_cells=15695 die_area_um2=9.4001e+06 core_area_um2=9.3531e+06 cell_area_um2=4.1163e+05 wire_length_um=1.9859e+06 power_mw=221 period_ns=7.142 setup_slack_ns=0.067915 hold_slack_ns=0.054819 timed_endpoints=17001 exceptions=24 excepted_endpoints=1898 max_delays_ns=47.142
    SIGNOFF PASS asi_top: 31 passed; not applicable: frozen, rebuilt, faults

The top's excepted endpoints stay at 1,898, the count of k4; the change of that count from k3's 1,908 in k4 is still not traced.

``make -k own-checks`` then ran inside the target, 04:48 to 05:22, and every check passed: flat timing at slow and fast on the whole design and every hop, clock arrivals at slow and fast over every ``core_clk`` sink (skew 0.375 ns and 0.181 ns, insertion 3.862 ns and 1.628 ns), hold share of both levels (5.47% and 5.11%), utilization at the floorplan and channels, the reset simulation, scan shift of both levels, the top's floorplan check, and the port budgets of both modes at slow and fast in all four placements (least margin +0.057 ns, ``scan_in`` of ``u_corr_ne`` in shift mode at fast) (``runs/final_checks.rst``). The target ended at 05:22, 4 hours and 8 minutes after its start, with both sign-off runs at exit status 0. ``signoff run --release`` on the same build, with its own output folders, then gave SIGNOFF PASS for ``asi_corr`` (30 passed, 04:07 to 04:42, beside the top's sign-off run) and ``asi_top`` (31 passed, 04:53 to 05:22, beside the own checks).

Clean run k4
------------

Run k4 is ``make signoff`` from a fresh clone of commit 750e406 with an empty build folder, at eight threads (``THREADS=8``), started at 17:52 on the machine's clock. Commit 750e406 has the clock arrival check over every ``core_clk`` sink and the SRAM clock pins hung from the register tree at both levels. A first start at 17:40 from commit 27f566a, which put chains of buffers ahead of the SRAM clock pins instead, was stopped in its partition route once the chains' cost to the reads was known (``doc/clock.rst``). A partition build from the same placement at six threads (b9) was stopped after its ECO had read the same figures as k4's.

The partition went through the whole flow and its sign-off run inside the target. The top's route stage stopped at 20:39 with one antenna violation left after its three rounds of diodes (``u_replay.pins_data[1][5]``, a scan hop between snapshot output registers, Metal2 at a cumulative ratio of 398 against 200, one more diode in each round). Commit 75250c9 allows six rounds, and ``make signoff`` was started again in the same build at 20:52 on that commit. Every stage whose inputs were unchanged was reused, and the partition's sign-off run was repeated with the same verdict. The top's route reached no violation after its fourth round. The tap report then failed on the west stub, whose drop from the tap pin ``htree_tap_sw/A`` the router had written as 2.3 um and then 10.9 um of Metal2 with a jog, judged as a 10.9 um wire off plan. Commit ac1a81d judges touching segments of one layer as one wire, and the report then passed at both corners with a 13.2 um pin-access drop. The same report still fails on the top of k1, whose feed and stubs lie on Metal4, with five wires off plan. Because ``make signoff`` runs the top's sign-off only after the tap report, the top's run (``signoff run signoff/asi_top.toml -j 8``) and the own checks (``make -k own-checks``) were then started by hand in the same build.

.. list-table:: Stages of k4 (from each stage's input stamp to its database)
   :header-rows: 1

   * - Level
     - Stage
     - Minutes
   * - ``asi_corr``
     - synthesis, floorplan, grid, global and detailed placement
     - 4.4
   * - ``asi_corr``
     - clock tree
     - 4.8
   * - ``asi_corr``
     - global and detailed route
     - 60.3
   * - ``asi_corr``
     - extraction at slow and fast, ECO
     - 3.4, 36.4
   * - ``asi_corr``
     - fill, GDS, timing views (slow, typical, fast)
     - 8.4
   * - ``asi_corr``
     - ``signoff run`` (19:49 to 20:41, beside the top's build)
     - 51
   * - ``asi_top``
     - floorplan, grid, global and detailed placement
     - 5.2
   * - ``asi_top``
     - H-tree and clock tree
     - 3.2
   * - ``asi_top``
     - global and detailed route, first start (stopped on one antenna violation)
     - 41.6
   * - ``asi_top``
     - global and detailed route, second start (four rounds of diodes)
     - 40.0
   * - ``asi_top``
     - extraction at slow and fast, ECO
     - 5.1, 11.5
   * - ``asi_top``
     - fill, GDS, views
     - 7.2
   * - ``asi_top``
     - ``signoff run`` by hand (21:59 to 22:44)
     - 45

The partition's databases up to the clock tree are byte-identical to those of k3 (synthesis and placement did not change), and its ``6_cts.odb`` to that of b9. The ECO stage read the registers at 2.962 to 3.301 ns and the SRAM clock pins at 3.080 to 3.205 ns at slow on the extracted layout and added no chain. The top's ECO read its registers at 3.719 to 3.955 ns and its SRAM clock pins at 3.828 to 3.849 ns and added none.

The sign-off command passes for the partition:

::

    PASS  record       15 of 15 items passed, 0 s
    figures: bench_pass_cycles=2048 synth_cells=27975 die_area_um2=1.7996e+06 core_area_um2=1.7793e+06 cell_area_um2=9.754e+05 wire_length_um=2.7914e+06 power_mw=48.587 period_ns=7.142 setup_slack_ns=0.059599 hold_slack_ns=0.039897 timed_endpoints=36058 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS asi_corr: 30 passed; not applicable: frozen, rebuilt, levels, faults

The top's sign-off run passed 30 checks, levels among them, and failed the record on the excepted endpoints alone (``runs/signoff.rst``). After the record was renewed (commit e601eb8), ``signoff run --release`` on the same build with the renewed record then says SIGNOFF PASS for the top (31 passed, levels and record among them).

``make -k own-checks`` in the same build at commit e601eb8, after the top's sign-off run: flat timing at slow and fast, clock arrivals at slow and fast over every ``core_clk`` sink, the tap report, hold share of both levels, utilization at the floorplan and channels, the top's floorplan check, the reset simulation and scan shift of both levels pass; the port budgets fail in both modes at slow and fast on the outputs of ``u_corr_nw``, whose ``res_out_*`` and ``ring_out_*`` minimums measure -0.113 ns and -0.204 ns at slow (-0.042 ns and -0.078 ns at fast) against 0 ns (``runs/final_checks.rst``). Flat timing on the sign-off netlists gives +0.060 ns of setup at slow and +0.053 ns of hold at fast on the whole design, and the clock arrivals 0.467 ns and 0.233 ns of skew over every ``core_clk`` sink.

The port budgets fail on the outputs of ``u_corr_nw`` that the top's registers capture. The top balances its own registers at the tree step, on placement parasitics with its clock wires estimated as Metal5, to the tap arrival plus the partition's insertion, which it takes as the mean of the minimum and maximum clock tree path of the partition's views. Both figures are off, and in release 1.0 their errors cancelled: the views' mean lay 0.25 ns below the copies' mean register arrival, because the early SRAM clock pin set the minimum, and extraction made the top's registers 0.15 ns later than the estimate. With the SRAMs on the register tree the views' mean lies only 0.04 ns below the copies' (the target rose by 0.167 ns), extraction again added 0.21 ns, and the top's registers came out at a mean of 3.828 ns at slow against about 3.68 ns for the copies', 0.15 ns later instead of 0.08 ns earlier. The fix, not made in this release, is to balance the top to the copies' mean register arrival with a clock-wire estimate that matches the routed tree, or to correct the balance on the extracted layout, and to rebuild the top from its tree.

Clean run k3
------------

Run k3 is ``make signoff`` from a fresh clone of commit b9c4709 with an empty build folder, at eight threads (``THREADS=8``), started at 09:17 on the machine's clock. It is the first clean run that took both levels through the whole flow and the sign-off command. Other work on the machine was limited to short ``sta`` sessions and, from 12:20, the release-bar runs below.

.. list-table:: Stages of k3 (from each stage's input stamp to its database; stages on one line ran side by side)
   :header-rows: 1

   * - Level
     - Stage
     - Minutes
   * - ``asi_corr``
     - synthesis, floorplan, grid, global and detailed placement
     - 3.5
   * - ``asi_corr``
     - clock tree
     - 4.2
   * - ``asi_corr``
     - global and detailed route
     - 63.5
   * - ``asi_corr``
     - extraction at slow and fast
     - 3.7
   * - ``asi_corr``
     - ECO
     - 48.8
   * - ``asi_corr``
     - fill, GDS, timing views (slow, typical, fast)
     - 7.8
   * - ``asi_corr``
     - ``signoff run`` (11:29 to 12:19, beside the top's build)
     - 50
   * - ``asi_top``
     - floorplan, grid, global and detailed placement
     - 3.9
   * - ``asi_top``
     - H-tree and clock tree
     - 2.1
   * - ``asi_top``
     - global and detailed route
     - 25.4
   * - ``asi_top``
     - extraction at slow and fast, ECO
     - 6.5, 11.0
   * - ``asi_top``
     - fill, GDS, views, tap report, hand-off
     - 7
   * - ``asi_top``
     - ``signoff run`` (12:25 to 13:14)
     - 49

Both levels repeat the runs of record byte for byte. Every database of the partition from synthesis to ``8_final.odb``, its placed and final DEF, its netlist, LEF and its three timing views are byte-identical to those of k2 (and so of b8), and the ECO's SPEF differ only in their date line. Every database of the top from synthesis to ``8_final.odb``, its placed and final DEF and its netlist are byte-identical to those of h6, although h6 was built on four threads from h5's placement. The GDS files of both levels differ from the earlier ones in some bytes, the header dates among them, and ``strmcmp`` finds no difference in their objects (k3 against k2 for the partition, k3 against h6 for the top). The figures given for b8 and h6 elsewhere in the records are therefore those of k3's layouts.

The sign-off command passes at both levels:

::

    PASS  record       15 of 15 items passed, 0 s
    figures: bench_pass_cycles=2048 synth_cells=27975 die_area_um2=1.7996e+06 core_area_um2=1.7793e+06 cell_area_um2=9.7114e+05 wire_length_um=2.7878e+06 power_mw=49.347 period_ns=7.142 setup_slack_ns=0.053851 hold_slack_ns=0.046775 timed_endpoints=36058 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS asi_corr: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_pass_cycles=2048 synth_cells=15695 die_area_um2=9.4001e+06 core_area_um2=9.3531e+06 cell_area_um2=4.0603e+05 wire_length_um=1.9772e+06 power_mw=224.08 period_ns=7.142 setup_slack_ns=0.053602 hold_slack_ns=0.070002 timed_endpoints=17006 exceptions=24 excepted_endpoints=1908 max_delays_ns=47.142
    SIGNOFF PASS asi_top: 31 passed; not applicable: frozen, rebuilt, faults

``make handoff`` ran inside the target and passed (22 files of both levels, with a manifest).

The own checks then ran inside the same target, as ``make signoff`` runs them, and every one passed: flat timing at slow and fast, clock arrivals at slow and fast, hold share of both levels, utilization at the floorplan and channels, the four-state reset simulation (47,088 cycles), scan shift through every chain of both levels, the top's floorplan check (keep-outs, macros, pins, layers, scan, channels) and the port budgets of both modes at slow and fast. Their reports are identical to those of the same checks on b8 and h6 (``runs/final_checks.rst``, ``runs/port_budgets.txt``), apart from the paths in their header lines. ``make signoff`` ended at 13:41 with exit status 0 after 4 hours 24 minutes:

::

    signoff run asi_corr: exit status 0
    signoff run asi_top: exit status 0

Release-bar runs of k3
~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/LEVEL.toml --release`` ran on k3's build from the clone's tree (commit b9c4709), each with a folder of its own (``--out``) and four cores. The partition's started at 12:20, once its sign-off run had passed and beside the top's build, and took 28 minutes:

::

    PASS  drc          3 of 3 items passed, 1369 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  mutants      2 of 2 items passed, 1687 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS asi_corr: 30 passed; not applicable: frozen, rebuilt, levels, faults

The top's started at 13:17, once its sign-off run had passed and beside the own checks, and took 36 minutes. Its levels check read the partition's verdict of k3's sign-off run:

::

    PASS  drc          3 of 3 items passed, 1658 s
    PASS  mutants      2 of 2 items passed, 2155 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS asi_top: 31 passed; not applicable: frozen, rebuilt, faults

At the release bar the mutant checks count the runs of ``design.json`` alone: the partition caught 29 of 30 and 19 of 20, the top 28 of 30 and 18 of 20, against 26 and 14 (``runs/mutants.rst``). Both levels say SIGNOFF PASS at the release bars, and release 1.0 is made from this run (``CHANGES.rst``).

What the runs of k3 left unchecked, as the sign-off command's notes state it: the kit's extra DRC rules (not run for a release of over 10,000 cells) and the density rules at the top; the inside of the SRAMs (the kit's black boxes) and, at the top, of ``asi_corr``, which its own run checked; the antenna rule at the partition's inputs, since its LEF has no ``ANTENNAGATEAREA`` (the flow places diodes there, ``runs/backend.rst``); the scan outputs in the equivalence checks, which compare with ``scan_en`` and ``test_mode`` at 0 (scan shift is the project's own check); glitch power, since the activity comes from a run without cell delays; IR drop as a static analysis with ideal supplies at the pins; and the top's timing of the partitions through their Liberty views, which the project's flat timing covers. Some LEF58 enclosure rules are skipped by the router's checker, and nets with a non-default rule were held to the LEF's spacing.

Clean run k2
------------

Run k2 is ``make signoff`` from a fresh clone of commit 01362f7 with an empty build folder, at eight threads, started at 03:44 on the machine's clock while other runs shared its 15 cores. Commit 01362f7 has every flow change up to the far-load step, the H-tree guides, the channel blockages and the reset-level outputs, but not the top's reset budget in repair (commit 5925eae) nor the tap report's pin-access rule (commit 8876255).

.. list-table:: Partition stages of k2
   :header-rows: 1

   * - Stage
     - Minutes
   * - floorplan, grid, global and detailed placement
     - 5.2
   * - clock tree
     - 6.2
   * - global and detailed route
     - 68.7
   * - extraction at slow and fast, side by side
     - 3.8
   * - ECO
     - 54.0
   * - fill, GDS, timing views (slow, fast, typical, side by side)
     - 8.2
   * - sign-off run
     - 47

The partition's netlist, LEF, DEF and slow and fast timing views came out byte-identical to those of run b8, which was made on four threads from b7's routed database, so the partition flow repeats exactly at four and eight threads. The GDS files have the same size and differ in 1,524 bytes, the first of them in the write dates of the headers. KLayout's per-object comparison ``strmcmp`` of the two ``final.gds`` files reports no difference (exit status 0, 6 s); the same command fails on the partition's GDS against the top's (exit status 1, layers missing). The partition's sign-off run of k2 passes:

::

    PASS  slack        42 of 42 items passed, 213 s
    PASS  drc          3 of 3 items passed, 2720 s
    figures: bench_pass_cycles=2048 synth_cells=27975 die_area_um2=1.7996e+06 core_area_um2=1.7793e+06 cell_area_um2=9.7114e+05 wire_length_um=2.7878e+06 power_mw=49.347 period_ns=7.142 setup_slack_ns=0.053851 hold_slack_ns=0.046775 timed_endpoints=36058 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS asi_corr: 30 passed; not applicable: frozen, rebuilt, levels, faults

The top of k2 was stopped by hand at the start of its detailed routing, to give its cores to the top run h6 (``runs/backend.rst``). Its flow is that of run h5, whose routed database has the feed's 28.5 um of Metal4 at the root that the tap report of commit 01362f7 counts as off plan, and it lacks the top's reset budget, which b7 and h3 missed. k2 therefore has no top verdict, its hand-off target and the own checks that read the top failed, and ``make signoff`` ended with a failure. The top of the same partition views is h6, and the next clean run has to repeat it inside ``make signoff``.

k2's own checks ran after the sign-off runs, as ``make signoff`` runs them. Those of the partition passed (hold share 4.86%, scan shift through its eight chains) with the four-state reset simulation. Every check that reads the top's final database or its sign-off netlist failed on the missing file, as it must (flat timing, clock arrivals, the top's hold share, utilization, port budgets). The top's scan shift ran on its placed database and passed. ``make signoff`` ended at 07:10 with a failure, ``signoff run asi_corr: exit status 0`` and ``signoff run asi_top: exit status not run``.

Clean run k1
------------

Run k1 is ``make signoff`` from a fresh clone of commit 073fe52 with an empty build folder, at eight threads (``THREADS`` 8, the default from that commit), started at 21:41 on the machine's clock while other runs shared its 15 cores. The partition's sign-off run went on beside the top's build. Commit 073fe52 has the flow of b7 and h3 with the top floorplanned on the routed partition's views, and none of the later changes (far-load step, H-tree guides, output reset levels, hand-off target).

Stage times
~~~~~~~~~~~

Each time runs from the stage's input stamp to its database, so stages that ran side by side overlap.

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - Minutes
   * - ``asi_corr``
     - synthesis, floorplan, power grid, placement
     - 4
   * - ``asi_corr``
     - clock tree
     - 4.9
   * - ``asi_corr``
     - global and detailed routing
     - 89.9
   * - ``asi_corr``
     - extraction for the ECO, both corners
     - 3.4
   * - ``asi_corr``
     - ECO
     - 56.8
   * - ``asi_corr``
     - final, GDS, views (side by side)
     - 7.9
   * - ``asi_corr``
     - ``signoff run`` (00:28 to 01:24)
     - 56, of which DRC 3,332 s beside the other checks
   * - ``asi_top``
     - floorplan, power grid, placement
     - 6
   * - ``asi_top``
     - H-tree and clock tree
     - 3.4
   * - ``asi_top``
     - global and detailed routing
     - 42.2
   * - ``asi_top``
     - extraction for the ECO, ECO
     - 22.0
   * - ``asi_top``
     - final, GDS, views
     - 7.7

Partition
~~~~~~~~~

The partition's databases came out as b7's: the same 41,312 cells, and the ECO met the same rebuffering failure on the ``o21ai_1`` (``RSZ-0075`` on ``_19398_/Y``). Its sign-off run says OPEN on slack alone, with the same figure as b7:

::

    OPEN  slack        41 of 42 items passed, 236 s
    PASS  drc          3 of 3 items passed, 3332 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF OPEN asi_corr (not signed off): 29 passed; open: slack; not applicable: frozen, rebuilt, levels, faults

Setup at slow is -0.004146 ns, hold +0.047 ns at fast, skew 0.444 ns, IR drop 0.072%, die 1,799,649 um\ :sup:`2` against the outline goal of 1,800,000 um\ :sup:`2`, utilization 67.9%, power 49.3 mW.

Top
~~~

The top was floorplanned on the routed partition's views (the change of commit 73815ea, first run here). Its sign-off run says FAIL:

::

    FAIL  macros       19 of 20 items passed, 243 s
            fail pending/*: nothing fails under the pending row asi_top:macros: remove the row
    PASS  drc          3 of 3 items passed, 2968 s
    OPEN  levels       0 of 1 items passed, 0 s
    FAIL  record       15 of 16 items passed, 0 s
            fail excepted_endpoints: 1600, recorded as 1598 (within 0.02)
    SIGNOFF FAIL asi_top (not signed off): 28 passed; failed: macros, record; open: levels; not applicable: frozen, rebuilt, faults

Both failures are of the records, not of the design. Every macros item passes on the routed partition's views, so the pending row for the placement-stage abstract had nothing left under it and has been removed. The recorded excepted endpoints in ``runs/signoff.csv`` were those of h3 (1,598), and ``signoff run --only exceptions --record`` on k1's top renewed them (1,600). Levels stays open while the partition is open. Setup at slow is +0.154 ns and hold at fast +0.047 ns with the partition views, power 224.0 mW (an estimate), IR drop 0.18%, die 9,400,150 um\ :sup:`2` against the outline goal of 9,401,000 um\ :sup:`2`, and DRC and LVS are clean. The H-tree of k1 is that of h3, feed and stubs on Metal4.

Own checks
~~~~~~~~~~

``make -k own-checks`` at commit 073fe52, on the sign-off netlists and parasitics of both levels:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, slow
     - fails, whole design setup -0.004 ns (the partition path of b7 in each copy)
   * - flat timing, fast
     - passes
   * - clock report, slow
     - passes: skew 0.449 ns over 37,941 registers, insertion 4.026 ns, taps within 3 ps
   * - clock report, fast
     - passes: skew 0.205 ns, insertion 1.737 ns
   * - hold share
     - passes: partition 4.86%, top 3.96%
   * - floorplan final
     - fails in commit 073fe52's form, which held the routed 67.9% to the floorplan target (the later form passes at 55.9%)
   * - four-state reset
     - passes, 47,088 cycles
   * - scan shift
     - still running when this record was written
