Clock trees
===========

The core clock enters ``asi_top`` at the ``core_clk`` port on the north edge, in the channel between ``u_corr_nw`` and ``u_corr_ne``. A scripted H-tree carries it to a root buffer at the die centre and from there to one tap beside the ``core_clk`` pin of each partition. The top's own core registers hang from the root on a tree built by the tree builder, which is then balanced to the partitions. Inside each partition the tree builder grows a tree from the ``core_clk`` pin. ``sample_clk`` and ``ring_clk`` get their own trees at the top, from their ports.

.. list-table::
   :header-rows: 1

   * - Tree
     - Script
     - Checkpoint
   * - H-tree (feed, trunk, stubs, taps)
     - ``flow/top/htree.tcl``
     - ``build/asi_top/6_htree.odb``
   * - top's own trees (``core_clk``, ``sample_clk``, ``ring_clk``)
     - ``flow/top/cts.tcl``
     - ``build/asi_top/6_cts.odb``
   * - partition tree
     - ``flow/corr/cts.tcl``
     - ``build/asi_corr/6_cts.odb``

H-tree
------

The script finds the four partitions and their ``core_clk`` pins by query and places its buffers from their positions. It stops if the two west pins or the two east pins are more than 1 um off a common vertical line, or if the west and east pins are more than 1 um off mirror symmetry about the die centre, because the four branches would then differ. All H-tree buffers are fixed before legalization, so the logic moves around them.

The feed and the stubs run on TopMetal1 in the gaps between the top's strap pairs. The power grid places those pairs mirror-symmetric about the die centre with a gap on the centre line (``flow/top/pdn.tcl``), and the H-tree script takes, for the feed and for each stub, the centre of the gap nearest the root or the partition pins that is at least 9.84 um wide, the width of the double-width wire and twice its double spacing. The gap nearest the partition pins lies 6.3 um outward of them, so the stub buffers and the taps stand on the gap's centre line and the tap nets make the 6.3 um jog to the pins. The script stops if the two stub columns are more than 0.5 um off mirror symmetry about the feed.

.. list-table::
   :header-rows: 1

   * - Buffer
     - Cell
     - Centre (um)
     - Drives
   * - ``htree_port``
     - ``sg13g2_buf_16``
     - (1,364.88, 3,434.13)
     - ``htree_feed``
   * - ``htree_root``
     - ``sg13g2_buf_16``
     - (1,364.88, 1,721.79)
     - ``htree_trunk``
   * - ``htree_trunk_west``, ``htree_trunk_east``
     - ``sg13g2_buf_16``
     - (988.56, 1,721.79), (1,741.20, 1,721.79)
     - ``htree_stub_west``, ``htree_stub_east``
   * - ``htree_tap_sw``, ``htree_tap_se``
     - ``sg13g2_buf_8``
     - (988.56, 1,355.13), (1,741.20, 1,355.13)
     - ``htree_tap_sw_clk``, ``htree_tap_se_clk``
   * - ``htree_tap_nw``, ``htree_tap_ne``
     - ``sg13g2_buf_8``
     - (988.56, 2,088.45), (1,741.20, 2,088.45)
     - ``htree_tap_nw_clk``, ``htree_tap_ne_clk``
   * - ``htree_own``
     - ``sg13g2_buf_8``
     - (1,364.88, 1,714.23)
     - ``htree_own_clk``, the root of the top's own tree

The segments below are measured between buffer centres on the current floorplan (die 2,729.76 by 3,443.58 um, partitions 1,341.12 by 1,341.90 um).

.. list-table::
   :header-rows: 1

   * - Segment
     - Net
     - Layer
     - Length (um)
   * - feed, port buffer to root
     - ``htree_feed``
     - TopMetal1 down the north channel
     - 1,712.3
   * - trunk, root to each trunk end
     - ``htree_trunk``
     - Metal5, along the spine centre line
     - 376.3
   * - stub, trunk end to each tap
     - ``htree_stub_west``, ``htree_stub_east``
     - TopMetal1
     - 366.7
   * - tap, tap buffer to the partition pin
     - ``htree_tap_*_clk``
     - Metal2 to Metal5
     - about 15

The port, feed, trunk, stub and tap nets carry the non-default rule ``htree``, which doubles the width and spacing of every layer from Metal2 to TopMetal1 (0.40 um wide at 0.42 um spacing on Metal2 to Metal5, 3.28 um at 3.28 um on TopMetal1). The route stage of the top keeps non-leaf clock nets on Metal4 and above (``set_routing_layers -clock``). Held to Metal5 and TopMetal1 as a whole, they overflowed global route and the router dropped the rule from every clock net (run h2). Allowed Metal4, the global router put the feed and the stubs on Metal4 (run h3), because its 7.2 um cells over a strap gap hold three TopMetal1 tracks and the rule takes three. Before detailed routing the route stage therefore replaces the global router's guides of the feed, the trunk and both stubs with guides of their own (``htree_guides`` in ``flow/top/htree_plan.tcl``): the planned layer along the branch, three cells wide, and a stack of every layer from Metal1 to the planned layer at each pin. Every other net keeps the global router's guides. The ECO stage does the same after its incremental global route. The tap nets end on a partition pin, count as leaf nets and route on the signal layers. The tap report reads each branch's wires from the routed database and fails if a wire longer than 10 um lies off the branch's planned layer or is narrower than the rule. A wire of up to 40 um that starts at a pin of the branch counts as pin access and is listed as such. Segments of one layer that touch are judged as one wire, because the router can write a pin drop as two segments with a jog: in clean run k4 the west stub left the pin of ``htree_tap_sw`` by 2.3 um and then 10.9 um of Metal2, and the report, which judged segments one by one, read the second as off plan. That rule dates from commit ac1a81d, after the failure was seen. Over the root, Metal5 is taken by the trunk and by the via stacks of the spine's grid every 7.56 um, so in runs h5 and h6 the feed reached the root's input on Metal4 from 28.5 um away. The check still fails on run h3, whose feed and stubs lie on Metal4 (11 wires off plan). The ECO stage routes every net with the ``htree`` rule again, since kept through its incremental routing the trunk, feed and west stub came out open.

Top's own trees
---------------

``htree_own`` takes every load that the ``core_clk`` port had apart from the partitions: the top's registers, its clock gate and its SRAM clock pins. The six SRAM clock pins on ``core_clk`` (``B_CLK`` of the four snapshot SRAMs, ``A_CLK`` of the hypothesis and prediction tables) are taken off ``htree_own_clk`` before the tree is built and hung from the register tree after the balance, as in the partition (step 4 below). The snapshot SRAMs' write ports stay on the ``sample_clk`` tree. The tree builder then runs with the list of roots ``htree_own_clk``, ``sample_clk``, ``ring_clk`` and the output of every clock gate, so that it builds nothing above ``htree_own`` and leaves the H-tree as placed. Settings are those of the partition below, without clock-net repair, which put a repeater into the feed.

The tree builder cannot see the H-tree latency or the partitions' trees. Its tree is therefore balanced afterwards, to a target that is the tap arrival plus the copies' mean register arrival behind their clock pin at slow. The partition's views stage writes that mean for each corner, early and late, from the extracted partition (``build/asi_corr/views/asi_corr_CORNER.clock``), and ``flow/top/partition_clock.tcl`` reads it. The branch balancing of the partition (``balance_clock_tree``, below) runs first with this fixed target and puts chains of ``sg13g2_buf_2`` ahead of every early subtree. ``sg13g2_buf_4`` buffers then go in at the root, one at a time, until the mean arrival at the top's core registers comes within 30 ps of the target. Buffers are used rather than delay cells so that the top follows the partitions' own buffers from slow to fast. The wire estimate for clock nets at this stage is that of Metal5, because the platform's clock wire has about 400 times the resistance of the double-width TopMetal1 feed and made the taps read 5 ns. That estimate makes the top's tree early against extraction: it is some 30 buffers deep from the root to a register, and each short wire of its lower levels is estimated on Metal5. In clean run k4 the top's registers read 3.622 ns at slow on the estimate and 3.828 ns extracted, while the taps agreed within 20 ps. The ECO stage therefore measures the top against the copies again on the extracted layout, and while the top's registers arrive more than 50 ps after the copies' at slow, it removes one buffer from each single-fanout chain at the root of the top's tree (``trim_top_tree``), about 0.11 ns at slow and 0.04 ns at fast. Only delay is removed. Run on k4's routed top, the trim took four buffers off and brought the top from +0.185 ns to +0.006 ns after the copies at slow (+0.052 ns to -0.001 ns at fast). In the clean run k5 of release 1.2 it took four buffers off in two rounds (+0.192 ns to +0.015 ns at slow, +0.054 ns to +0.004 ns at fast), and in flat timing of k5 the top's registers lie inside the copies' spread at both corners (table below).

Release 1.0 and release 1.1 took the partitions' insertion from the partition's timing views, as the mean of their minimum and maximum clock tree path, and used the placement estimate alone. In release 1.0 the two errors cancelled (the views' mean 0.25 ns low, extraction 0.15 ns late). With the SRAMs on the register tree the views' mean rose by 0.167 ns to within 0.04 ns of the copies', extraction again added 0.21 ns, and in k4 the top's registers came out 0.15 ns after the copies', so the minimum port budgets of ``u_corr_nw``'s outputs into them were missed (``doc/integration.rst``).

The partition's mean register arrival is measured with the partition alone, whose clock pin has no driver in the views' constraints. In flat timing of k4 the copies' registers came 0.04 ns later than that mean plus the tap arrival, because the tap's slew is slower than an ideal edge, so the top is balanced about 0.04 ns early against the copies.

.. list-table::
   :header-rows: 1

   * - At ``build/asi_top/6_cts.odb`` of run h3 (placement estimate)
     - Slow
     - Fast
   * - tap arrival
     - 0.785 ns
     - 0.400 ns
   * - partition insertion from the views
     - 2.692 ns
     - 1.160 ns
   * - top's core registers before balancing
     - 2.065 to 2.786 ns
     -
   * - after 98 balance buffers (none at the root)
     - 3.359 to 3.562 ns, mean 3.482 ns
     - mean 1.565 ns
   * - offset of the mean from the target
     - +0.005 ns
     - +0.005 ns

In run h2 the root buffers alone met the mean (+0.039 ns) but left the top's registers spread from 3.22 to 3.96 ns in flat timing.

Partition tree
--------------

The kit's Liberty gives every cell a fanout limit of 8, which sign-off holds on clock nets too. The tree builder therefore clusters at most 8 sinks within 60 um and buffers every 100 um.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
   * - root buffer
     - ``sg13g2_buf_16``
   * - tree buffers
     - ``sg13g2_buf_4``, ``sg13g2_buf_8``
   * - sink clusters
     - 8 sinks, 60 um diameter
   * - distance between buffers
     - 100 um
   * - clock-net repair
     - on

The tree has 8,701 registers below 105 clock gates and the root, and three SRAM clock pins. The builder puts the clock gates on a macro tree of its own and balances the register tree to it with delay buffers of its own. It did the same with the SRAM clock pins, which in release 1.0 then arrived 0.13 to 0.45 ns before the copy's earliest register and up to 0.91 ns before its latest at slow in flat timing, so the SRAM clock pins are now taken off the clock net before the builder runs (step 4).

Repairs after the tree builder
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three faults of the builder's tree stood in the sign-off run of b6, a fourth in flat timing and a fifth in the clock arrivals of release 1.0. Scripted steps follow the builder in ``flow/corr/cts.tcl`` and ``flow/top/cts.tcl``:

1. Fanout (``split_clock_fanout`` in ``flow/common/clock_fanout.tcl``). The builder stops its H-tree once a region holds no more sinks than the fanout limit, and a gated branch of a few clusters then gets one buffer that drives every cluster: 41 root buffers of the lanes' gated trees drove 16 loads (b6), and two buffers of the top's ring clock tree (h2). Each such buffer is cloned at the centre of the second half of its loads, cut along the longer side of their box, and fed from the same net, so that the branch keeps its number of levels.
2. Leaf positions and slew (``move_clock_leaves``, ``repair_clock_slew``). A leaf buffer sits at its H-tree branch point, and where a gated branch's registers lie far apart that point was up to 500 um from them: 277 ps of clock slew at typical on nine registers in sign-off (b6), 0.33 ns at slow on placement parasitics. Each buffer that drives registers moves to the median of its loads, so that the long wire is the one into it from a larger buffer with one load, and drivers of register clock pins over 0.15 ns at slow are then sized up, to ``sg13g2_buf_16`` at most.
3. Balance (``balance_clock_tree`` in ``flow/common/clock_balance.tcl``). The builder balances the gated branches against the free ones only coarsely: each gated group arrived within 30 ps, but the groups spread from 2.38 to 3.27 ns at slow, and the free registers alone over 0.61 ns. Each pass times the tree at slow, finds the earliest and latest register below every pin of a clock net, and walks down from the root: a pin whose whole subtree is early by more than 50 ps gets a chain of ``sg13g2_buf_2`` ahead of it, as many as fit in the gap by the upper quartile of one buffer's delay in the pass before; a pin whose subtree straddles the target is entered. Chains are cut short rather than run past the latest register, so the insertion delay stays where it was. An SRAM clock pin still on the tree counts as a sink with its own target, the registers' target less an advance, but at this point no SRAM is on the tree.
4. SRAM clock pins (``detach_sram_clocks`` and ``attach_sram_clocks`` in ``flow/common/sram_clock.tcl``). Before the builder runs, the SRAM clock pins on the core clock are disconnected. After the balance, each gets a buffer of its own, of the leaf buffer's type, placed at the pin and fed from the net that feeds the leaf of most of its output registers. The read's launch and capture clocks then part one buffer above the registers, so the SRAM arrives with its output registers and OCV costs the read little. Where that leaf lies behind a clock gate, the SRAM hangs from the gate's clock input instead, because a gated SRAM clock would stop its reads and writes. A first trial put chains of ``sg13g2_buf_2`` ahead of the SRAM clock pins and met the skew, but those chains had only the root in common with the output registers. On k3's routed top, 5% OCV on about 3 ns of unshared clock path on each side cut the snapshot read's slack at slow to 0.67 ns, against the plan's margin of 0.96 ns, so the chains were not kept.

The ECO stage times the tree again on the extracted layout at slow (``balance_sram_clocks`` in ``flow/common/clock_balance.tcl``) and puts a chain of ``sg13g2_buf_2`` ahead of any SRAM clock pin that arrives more than 0.45 ns (partition) or 0.3 ns (top) before the level's latest register. On the extracted layouts of k3 the tree step's placement estimate had left the SRAM clock pins about 0.3 ns earlier against the registers than the routed layout did. In the partition the same stage first balances the registers again, by chains ahead of any branch more than 0.4 ns before the latest register (``balance_clock_tree`` with a margin of 0.4 ns), and then estimates the chains' nets on placement and reads the extraction again before its repairs. On trial t10 the tree step's estimate had the registers at 3.39 to 3.56 ns at slow, but the extracted routed layout at 2.92 to 3.63 ns, more than the skew target over both levels allows; the ECO's balance added 98 buffers in 8 passes (3.11 to 3.63 ns by the stage's measure), and on its views' extraction the final partition of t10 has its registers' late arrival at 3.34 to 3.80 ns at slow (a probe, run by hand). The top's registers are not moved.

The clones and balance buffers name their output nets after themselves. SPEF writes a net's inner nodes as ``net:index``, and the reader takes such a node for a pin of the instance of that name and drops it, so the extraction and ECO stages rename every net that shares its name with an instance (adding ``_net``) before any SPEF is written or read, and extraction stops if one is left. The first ECO of run b7 reached the reader's limit of 1,000 such warnings on 767 clock nets before the rename, and was stopped.

.. list-table::
   :header-rows: 1

   * - Partition tree at ``build/asi_corr/6_cts.odb`` of run b7 (placement estimate, slow)
     - Before the repairs
     - After
   * - clock nets over fanout 8
     - 41
     - 0 (41 clones)
   * - register clock pins over 0.15 ns of slew
     - 13, after 1,222 leaf buffers moved more than 20 um
     - 0
   * - register arrivals
     - 2.418 to 3.263 ns
     - 3.147 to 3.302 ns (726 balance buffers in 8 passes)
   * - hold buffers added after the tree
     - 1,696 (b6)
     - 1,477

In the clean run k4, and byte for byte in k5, the same steps gave 702 balance buffers in 8 passes and registers from 3.125 to 3.276 ns. The three SRAM clock pins then joined the tree at 3.186 to 3.244 ns, each beside the leaves of 8 to 15 of its output registers, and the tree stage added 1,575 hold buffers, 98 more than b7, for the SRAM inputs. On the extracted routed layout the ECO stage read the registers at 2.962 to 3.301 ns and the SRAM clock pins at 3.080 to 3.205 ns, so it added no chain.

Two nets of the placed partition are repaired in the placement stage (``flow/common/fanout.tcl``), ahead of the tree, because both break the fanout limit and the first stalled the antenna checker for more than 15 minutes. Synthesis left one tie cell for every ``RESET_B`` of the flops without a reset (8,642 pins) and one for the unused SRAM inputs (443 pins). The loads are binned in squares of 40 um, each bin is cut into runs of at most eight, and each run gets a tie cell of its own at its centre (1,582 in the partition). Runs cut from 20 um bands across the whole core had put an SRAM's tied pins on one net with pins a millimetre away and the tie cell at the far side, 2.7 ns of slew after placement and 0.48 ns against the SRAM's 0.38 ns at fast in sign-off (b6). ``scan_en`` reached 8,806 scan enables unbuffered, because the functional constraints hold it by case analysis and repair skips such nets. It is buffered with the case analysis on ``scan_en`` and ``test_mode`` lifted for one ``repair_design``. The same repair runs at the top.

After the tree the constraints are read again with ``::clock_tree_built`` set, so that the port budgets count from the built tree's mean arrival. Setup and hold are then repaired at both corners in one session: slow with the slow cell and SRAM views, fast with the fast cell views and the SRAMs' only fast view (1.32 V, -55 C).

Hold margins
~~~~~~~~~~~~

A margin of 0.03 ns left no hold slack at sign-off on an earlier block, so the tree stage repairs hold to 0.05 ns. On the first routed partition the extracted layout read 0.1 ns less hold slack at fast than the global route had, and 0.4 ns less setup slack at slow, so repair on the global route uses margins of 0.12 ns for hold and 0.2 ns for setup, and repairs setup again after the hold buffers. Hold buffers take 3.0% of the partition's cell area after the tree, against the limit of 10%.

The ECO stage repairs on the extracted parasitics of the routed layout, but once ``repair_timing`` has changed a net it times every net on placement estimates. On the top of run t6 that read the snapshot SRAMs' ``B_ADDR[6]`` 0.28 ns later than extraction, so the first round ended at +0.050 ns where sign-off read -0.035 ns at fast. A second round (``7_eco2``, at both levels) therefore extracts the first round's layout at both corners and, before it changes anything, puts a delay cell ahead of each pin with less than 0.05 ns of hold (``sg13g2_dlygate4sd1_1``, or ``sg13g2_buf_1`` where the pin's setup slack is under 1.5 ns), then routes the touched nets again. It mends hold only, and it keeps the first round's database when the extracted layout meets setup and hold. On t6's top it put six delay cells ahead of snapshot SRAM address pins, and the extraction of the result read +0.05 ns of hold and +0.18 ns of setup.

The figures of the routed design (partition run b6, top run h2) are in the tap report and the clock arrival reports of ``runs/final_checks.rst``.

Tap arrivals
------------

``flow/top/report_taps.tcl`` writes the early and late arrival at each partition's ``core_clk`` pin, one session for each corner, to ``build/asi_top/reports/taps.txt``, and fails when the late arrivals spread by more than 150 ps. It reads the top's extracted parasitics when its views are newer than the database and uses the placement estimate otherwise. The report gives the mean arrival at the top's own core registers beside them. ``checks/clock_report.tcl`` measures skew and insertion over every ``core_clk`` sink of both levels, registers and SRAM clock pins, in flat timing.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Slow
     - Fast
     - Status
   * - tap spread (late arrivals), extracted
     - 150 ps
     - 19 ps
     - 5 ps
     - met
   * - insertion, port to the latest sink, flat
     - 5.1 ns
     - 3.86 ns
     - 1.63 ns
     - met
   * - skew over every ``core_clk`` sink of both levels (37,941 register and 18 SRAM clock pins), flat
     - 0.6 ns
     - 0.375 ns
     - 0.181 ns
     - met

.. list-table:: Clock arrivals in flat timing of k5, ns (mean of early and late arrival)
   :header-rows: 1

   * - Sinks
     - Slow
     - Fast
   * - top's registers
     - 3.517 to 3.757
     - 1.480 to 1.597
   * - each copy's registers
     - 3.487 to 3.862
     - 1.447 to 1.628
   * - top, ``A_CLK`` of the hypothesis and prediction tables
     - 3.644, 3.635
     - 1.527, 1.524
   * - top, ``B_CLK`` of the snapshot SRAMs 0 to 3
     - 3.666, 3.664, 3.658, 3.659
     - 1.563, 1.561, 1.534, 1.533
   * - ``u_code0`` in ``u_corr_sw``, ``se``, ``ne``, ``nw``
     - 3.629, 3.647, 3.647, 3.628
     - 1.542, 1.546, 1.546, 1.541
   * - ``u_code1``
     - 3.620, 3.638, 3.638, 3.619
     - 1.554, 1.558, 1.558, 1.553
   * - ``u_store``
     - 3.751, 3.769, 3.768, 3.750
     - 1.591, 1.595, 1.595, 1.590

These are the figures of the clean run k5 of release 1.2 (``runs/final_checks.rst``), from ``checks/clock_report.tcl`` on the sign-off command's netlists and parasitics of both levels. Every SRAM clock pin arrives inside its level's register spread at both corners, and the top's registers lie inside the copies' spread: the latest sink is a partition register at both corners. In k4 (release 1.1), before the top's tree was trimmed on the extracted layout, the top's registers ran from 3.717 to 3.949 ns at slow and ended 0.09 ns after the copies' latest, and skew over every sink was 0.467 ns at slow and 0.233 ns at fast. In release 1.0 (k3) the register clock pins alone spread over 0.461 ns at slow and 0.204 ns at fast, but the SRAM clock pins arrived from 1.221 ns (top) at slow, 2.745 ns of skew over every sink (``runs/clock_k3_every_sink.txt``).

In the partition of run b8 and the top of run h6, which k3 rebuilt byte-identical, the partition's registers arrive between 3.51 and 3.97 ns at slow in flat timing and the top's between 3.53 and 3.77 ns. The top's own registers average 3.637 ns at slow, 95 ps earlier than the copies' 3.732 ns. A trial that balanced them to the copies' mean register arrival (run h7) overshot by 0.18 ns after extraction and was not kept (``runs/backend.rst``). In runs b7 and h3 (feed and stubs on Metal4) the taps spread by 5 ps and 1 ps, skew was 0.449 ns and 0.201 ns, and insertion 4.03 ns and 1.74 ns. In runs b6 and h2 the skew was 1.052 ns at slow, from the partition's gated branches, which the builder had balanced only coarsely (2.91 to 3.82 ns), and the top's registers, which only root buffers balanced. In h3 the extracted taps arrived at 0.89 ns at slow, 0.11 ns later than the placement estimate that the top's tree was balanced to, and in h6 at 0.81 to 0.83 ns.
