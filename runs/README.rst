Runs
====

Every figure is at the slow corner (1.08 V, 125 C) with 5% OCV derates, 210 ps setup uncertainty and scan flops in, unless a row says otherwise. Area is the placed design area, SRAMs included. Runs p1 to p8 and the placement runs t1 and t3 stop at detailed placement, with ideal clocks and placement parasitics, so they have no hold, overflow or DRC figures.

The back-end rows (b1 to b7, and the top runs h1 to h3) give WNS, TNS and hold after repair at the latest stage that reported them. That is the clock tree for b1 and h1, the global route for b2 and b3, and the extracted views for b4 to b7, h2 and h3 (h2 and h3 with the partition's views, which leave out the paths inside the partitions). The top's area counts the partitions as placed area. Hold is the worst over both corners, and the corner is named where the reports give it. Overflow is that of global route, and DRC counts the router violations at the end of detailed routing. Rows k1 to k7, k9 to k11, t6, t7, t9, t10 and h6 give the figures of their sign-off runs, b8 those of the flow's extraction of its final database, and h4 those of global route. The records of k1 to k5 are in ``runs/clean_run.rst``, of b8, h4, h5 and h6 in ``runs/backend.rst``.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Netlist
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area (um\ :sup:`2`)
   * - p1
     - ``asi_corr``
     - 16 lanes, first RTL, 44,656 cells
     - detailed placement
     - -4.06
     - -1,098
     - not run
     - not run
     - not run
     - 1,289,942
   * - p2
     - ``asi_corr``
     - 12 lanes, 24,868 cells
     - detailed placement
     - -1.59
     - -11.57
     - not run
     - not run
     - not run
     - 1,002,815
   * - p3
     - ``asi_corr``
     - 12 lanes, lane lookups registered, 25,153 cells
     - detailed placement
     - -0.13
     - -0.72
     - not run
     - not run
     - not run
     - 1,017,193
   * - p4
     - ``asi_corr``
     - selections mapped by synthesis, 27,889 cells
     - detailed placement
     - -0.79
     - -4.51
     - not run
     - not run
     - not run
     - 1,018,503
   * - p5
     - ``asi_corr``
     - store address registered, 27,975 cells
     - detailed placement
     - -0.29
     - -1.88
     - not run
     - not run
     - not run
     - 1,018,024
   * - p6
     - ``asi_corr``
     - p5 on a core sized by cells and SRAMs at 56%
     - detailed placement
     - -0.47
     - -2.08
     - not run
     - not run
     - not run
     - 1,018,093
   * - p7
     - ``asi_corr``
     - two-step lane pick, not kept
     - detailed placement
     - -0.58
     - -3.86
     - not run
     - not run
     - not run
     - 1,024,487
   * - p8
     - ``asi_corr``
     - p6 with cloning in setup repair
     - detailed placement
     - -0.10
     - -0.14
     - not run
     - not run
     - not run
     - 1,018,164
   * - t1
     - ``asi_top``
     - 15,739 cells, partitions as placed abstracts of p5
     - detailed placement
     - -0.38
     - -1.63
     - not run
     - not run
     - not run
     - 7,742,596
   * - t3
     - ``asi_top``
     - t1 around abstracts of p8, cloning in setup repair
     - detailed placement
     - -0.09
     - -0.56
     - not run
     - not run
     - not run
     - 8,071,307
   * - b1
     - ``asi_corr``
     - 16 lanes, first RTL, 44,656 cells
     - global route
     - -2.75
     - -902
     - +0.04
     - none
     - not run
     - not run
   * - b2
     - ``asi_corr``
     - 12 lanes on placement p5, 27,978 instances
     - global route, stalled in antenna repair
     - +0.004
     - not run
     - +0.050
     - none
     - not run
     - not run
   * - b3
     - ``asi_corr``
     - b2 with tie and scan-enable fanout repair
     - detailed route, supply check failed
     - +0.001
     - 0.00
     - +0.034
     - none
     - 0
     - not run
   * - b4
     - ``asi_corr``
     - placement p8, 27,978 instances
     - extracted views
     - -0.73
     - -12.70
     - -0.07 (fast)
     - none
     - 0
     - not run
   * - b5
     - ``asi_corr``
     - placement p8 with the fixes of b4
     - extracted views
     - -1.18
     - -11.48
     - +0.04 (fast)
     - none
     - 0
     - not run
   * - h1
     - ``asi_top``
     - placement t3 with the partition views of b4
     - clock tree, global route did not converge
     - -0.01
     - -0.08
     - +0.05 (fast)
     - 3,468 edges with congestion allowed
     - not run
     - not run
   * - b6
     - ``asi_corr``
     - placement p9 (spine-edge chain and ring pins), ECO on the extracted layout
     - GDS, views, whole sign-off run
     - -0.03
     - -0.03
     - +0.04 (fast)
     - none
     - 0
     - 1,194,688
   * - h2
     - ``asi_top``
     - placement t4 (scan ports at the spine ends) with the views of b6, ECO on the extracted layout
     - GDS, views, whole sign-off run
     - +0.11
     - 0.00
     - +0.05 (fast)
     - none
     - 0
     - 8,133,248
   * - b7
     - ``asi_corr``
     - placement p10 (tie nets binned, SRAM output registers at their pins), clock tree repairs, ECO
     - GDS, views, whole sign-off run
     - -0.004
     - -0.004
     - +0.06 (fast)
     - none
     - 0
     - 1,207,801
   * - h3
     - ``asi_top``
     - placement t5 (tie nets binned, snapshot output registers at their pins) with the views of b7, balanced own tree, ECO
     - GDS, views, whole sign-off run
     - +0.22
     - 0.00
     - +0.07 (fast)
     - none
     - 0
     - 8,133,406
   * - h4
     - ``asi_top``
     - trial of the H-tree on its planned layers (strap gaps, own guides) and channel blockages, views of b7, outside make
     - detailed routing
     - +0.21 (global route)
     - 0.00
     - +0.10 (global route)
     - none
     - 0
     - 8,130,255
   * - k1
     - ``asi_corr``
     - ``make signoff`` from a fresh clone of 073fe52, eight threads
     - GDS, views, whole sign-off run (OPEN on slack)
     - -0.004
     - -0.004
     - +0.047 (fast)
     - none
     - 0
     - 1,207,801
   * - b8
     - ``asi_corr``
     - ECO of b7's routed database again, changed nets estimated, far-load step
     - GDS, views, sign-off slack met
     - +0.05 (flow's extraction)
     - 0.00
     - +0.06 (fast)
     - none
     - 0
     - 1,207,991
   * - h5
     - ``asi_top``
     - reset-level outputs, strap symmetry, H-tree guides, channel blockages, on b8's views
     - detailed route (ECO stopped)
     - not run
     - not run
     - not run
     - none
     - 0
     - not run
   * - h6
     - ``asi_top``
     - h5 from placement with the partitions' reset budget in repair
     - GDS, views, whole sign-off run
     - +0.054 (sign-off)
     - 0.00
     - +0.070 (fast)
     - none
     - 0
     - 8,132,365
   * - t6
     - ``asi_top``
     - ``make signoff`` of 59af85d beside t7; release 1.3's RTL with every core register on the edge-synchronized reset
     - GDS, views, whole sign-off run (FAIL: gatesim, crossings, slack, record)
     - +0.179
     - 0.00
     - -0.035 (fast)
     - none
     - 0
     - not recorded
   * - t7
     - ``asi_corr``
     - ``make signoff`` of d6da59a beside t6; the Metal5 straps over the cells
     - GDS, views, whole sign-off run (FAIL: gatesim, record)
     - +0.184
     - 0.00
     - +0.048 (fast)
     - none
     - 0
     - not recorded
   * - k6
     - ``asi_corr``
     - ``make signoff`` of 7b2942d; straps and the partition's own reset synchronizer
     - GDS, views, whole sign-off run (FAIL: record alone)
     - +0.160
     - 0.00
     - +0.035 (fast)
     - none
     - 0
     - not recorded
   * - t9
     - ``asi_top``
     - k6's routed top with the ECO of 24b14cb, six threads, stage by stage
     - GDS, views, whole sign-off run (FAIL: levels on k6's partition report, record)
     - +0.106
     - 0.00
     - +0.060 (fast)
     - none
     - 0
     - not recorded
   * - k7
     - ``asi_corr``
     - ``make signoff`` from a fresh clone of 24b14cb, eight threads, uninterrupted; byte-identical to k6
     - GDS, views, whole sign-off run (PASS), release-bar run at eb5a508 (PASS)
     - +0.160
     - 0.00
     - +0.035 (fast)
     - none
     - 0
     - not recorded
   * - k7
     - ``asi_top``
     - the same run; byte-identical to t9 from the ECO on
     - GDS, views, whole sign-off run (FAIL: record alone), release-bar run at eb5a508 (PASS)
     - +0.106
     - 0.00
     - +0.060 (fast)
     - none
     - 0
     - not recorded
   * - t10
     - ``asi_corr``
     - ``make signoff`` from a fresh clone of 6dae7d5 (``A_MEN`` gated by the reset), eight threads; first ECO round by the script of eefdfdd on a copy of its route, second round on by make at ae53fc3
     - GDS, views, whole sign-off run (FAIL: record alone)
     - +0.257
     - 0.00
     - +0.054 (fast)
     - none
     - 0
     - not recorded
   * - t10
     - ``asi_top``
     - the same run
     - GDS, views, whole sign-off run (FAIL: record, one crossing entry, levels)
     - +0.100
     - 0.00
     - +0.052 (fast)
     - none
     - 0
     - not recorded
   * - k10
     - ``asi_corr``
     - ``make signoff`` from a fresh clone of c40a4af (mirroring in a fixed order), eight threads, uninterrupted; byte-identical to t10
     - GDS, views, whole sign-off run (PASS), release-bar run (PASS)
     - +0.257
     - 0.00
     - +0.054 (fast)
     - none
     - 0
     - not recorded
   * - k10
     - ``asi_top``
     - the same run
     - GDS, views, whole sign-off run (PASS), release-bar run (PASS)
     - +0.100
     - 0.00
     - +0.052 (fast)
     - none
     - 0
     - not recorded
   * - k11
     - ``asi_corr``
     - ``make signoff`` from a fresh clone of dfdad40 (top TopMetal2 pairs 5.0 um apart), eight threads, uninterrupted, on an empty build
     - GDS, views, whole sign-off run (PASS), release-bar run (PASS)
     - +0.257
     - 0.00
     - +0.054 (fast)
     - none
     - 0
     - not recorded
   * - k11
     - ``asi_top``
     - the same run; TM2.bR clean by ``make tm2-wide-space`` after it
     - GDS, views, whole sign-off run (PASS), release-bar run (PASS)
     - +0.091
     - 0.00
     - +0.052 (fast)
     - none
     - 0
     - not recorded
   * - k9
     - ``asi_corr``
     - ``make signoff`` from a fresh clone of f0831b9, eight threads, uninterrupted; differs from t10 from detailed placement on
     - GDS, views, whole sign-off run (PASS), release-bar run at 3f7c493 (PASS)
     - +0.285
     - 0.00
     - +0.058 (fast)
     - none
     - 0
     - not recorded
   * - k9
     - ``asi_top``
     - the same run
     - GDS, views, whole sign-off run (FAIL: record alone), release-bar run at 3f7c493 (PASS)
     - +0.171
     - 0.00
     - +0.064 (fast)
     - none
     - 0
     - not recorded
   * - k5
     - ``asi_corr``
     - ``make signoff`` from a fresh clone of cc373bd, eight threads, uninterrupted; byte-identical to k4
     - GDS, views, whole sign-off run (PASS), release-bar run (PASS)
     - +0.060
     - 0.00
     - +0.040 (fast)
     - none
     - 0
     - 1,212,248
   * - k5
     - ``asi_top``
     - the same run; top balanced to the copies' mean register arrival, trimmed on the extracted layout, repaired to the copies' port budgets
     - GDS, views, whole sign-off run (PASS), release-bar run (PASS)
     - +0.068
     - 0.00
     - +0.055 (fast)
     - none
     - 0
     - 8,137,962
   * - k4
     - ``asi_corr``
     - ``make signoff`` from a fresh clone of 750e406, eight threads; SRAM clock pins on the register tree
     - GDS, views, whole sign-off run (PASS), release-bar run (PASS)
     - +0.060
     - 0.00
     - +0.040 (fast)
     - none
     - 0
     - 1,212,248
   * - k4
     - ``asi_top``
     - the same run, resumed at 75250c9 (antenna rounds) and judged by the tap report of ac1a81d
     - GDS, views, whole sign-off run (record failed on excepted endpoints, renewed), release-bar run after the renewal (PASS)
     - +0.080
     - 0.00
     - +0.060 (fast)
     - none
     - 0
     - 8,135,188
   * - k2
     - ``asi_corr``
     - ``make signoff`` from a fresh clone of 01362f7, eight threads
     - GDS, views, whole sign-off run (PASS); top stopped at detailed route
     - +0.054
     - 0.00
     - +0.047 (fast)
     - none
     - 0
     - 1,207,991
   * - k3
     - ``asi_corr``
     - ``make signoff`` from a fresh clone of b9c4709, eight threads; byte-identical to k2 and b8
     - GDS, views, whole sign-off run (PASS), release-bar run (PASS)
     - +0.054
     - 0.00
     - +0.047 (fast)
     - none
     - 0
     - 1,207,991
   * - k3
     - ``asi_top``
     - the same run; byte-identical to h6
     - GDS, views, whole sign-off run (PASS), release-bar run (PASS)
     - +0.054
     - 0.00
     - +0.070 (fast)
     - none
     - 0
     - 8,132,365

Synthesis s5 is the partition netlist of p5 (27,975 cells, 8,701 flops, 632,038 um\ :sup:`2` of cells). The early sign-off runs e1 (``asi_corr`` on the globally placed database of p5: 36,058 timed endpoints) and e2 (``asi_top`` on its synthesized netlist: 10,197 timed endpoints) passed lock, sdc, constrained and exceptions. Mutant run m1 (``asi_top``, 13 minutes on four threads) caught 23 of 30 mutants of the general draw and 15 of 20 in control logic, against 26 and 14. After a ninth bench run (``allrows``: carriers on rows of every partition, the whole store read back, the sweep wait before the first dispatch), mutant run m3 (``asi_top``) caught 27 of 30 and 16 of 20. Its survivors are the FIFO pointer synchronizer stage stuck at 1, a lane's ``active_request`` stuck at 1, the sweep's ``hyp_flight[1]`` stuck at 1, ``end_last`` stuck at 1 (masked by ``segment_complete``), and ``run_armed`` and ``insert_valid`` without reset (cleared in the first cycles after every core reset by the run bit and the flush that the core reset raises). A later case change (a row of ``allrows`` starting on a word's last chip) brought the top to 28 of 30 and 17 of 20 in mutant run m4; the survivors that remain are explained in the mutant record. Mutant run m2 (``asi_corr``, 4 minutes) caught 29 of 30 and 19 of 20; its survivors, ``chip_late`` inverted in lane 2 and the store's ``segment_last`` stuck at 1, still need tests. Coverage runs c1 (``asi_top``) and c2 (``asi_corr``) passed: 99.6% of lines and 98.9% of branches at the top. The top's worst placed paths in t1 run from the sorter's insertion flag through about 4 ns of buffers to the 768 list bits::

    Startpoint: u_sorter.last_insert_reg
    Endpoint:   u_sorter.list_data[312]_reg
    slack (VIOLATED)  -0.38

An earlier placement of the same top RTL before a resynthesis gave -0.12 ns on the same group. With cloning in setup repair (t3) the group is at -0.09 ns.

Records
-------

* ``placement.rst``: the partition's power grid, the SRAM Liberty fault, timing-driven placement and the first setup repair (p1).
* ``timing.rst``: the partition's RTL, outline and repair changes from p1 to p8.
* ``backend.rst``: the clock tree, routing, ECO, fill, GDS and views of the partition (b1 to b8) and the top's H-tree, clock tree, routing and ECO (h1 to h6).
* ``mutants.rst``: the mutant runs and why each survivor is left.
* ``final_checks.rst``: the project's own checks on the routed design of b8 and h6, and before them of b7 and h3 (flat timing, clock arrivals and taps, utilization and channels, hold share, scan shift, port budgets).
* ``clean_run.rst``: the clean runs k1, k2, k3 (release 1.0), k4 (release 1.1), k5 (release 1.2), k6 and k7 (release 1.3).
* ``signoff.rst``: the whole sign-off runs of each level.
* ``port_budgets.txt``: the partition port budgets in flat timing of b8 and h6.
* ``clock_k3_every_sink.txt``: the clock arrivals over every ``core_clk`` sink of k3, registers and SRAM clock pins, which fail the skew limit at both corners.

``asi_top_plan.png`` is drawn by ``make top-picture`` (``flow/common/picture_plan.tcl`` and ``flow/common/picture_plan.py``) from the final databases of runs h6 and b8 (``make top-picture TOP_DB=.../asi_top/8_final.odb CORR=.../asi_corr``), and ``asi_top_routed.png`` by the GDS stage of h6.
