Clock tree, routing and finishing runs
======================================

Runs b1 to b5 take the partition ``asi_corr`` through its clock tree, global and detailed routing, fill, GDS and extracted views. Run h1 takes the top ``asi_top`` through its H-tree and clock tree into a global route that did not converge. The partition runs use ``flow/corr/cts.tcl`` and ``flow/corr/route.tcl`` on four threads, and both corners are loaded in one session for repair. The slow corner is 1.08 V and 125 C with the SRAMs' slow view. The fast corner is 1.32 V and -40 C with the SRAMs' only fast view, which is characterized at 1.32 V and -55 C. Setup uncertainty is 210 ps, hold uncertainty 50 ps and OCV 5%, as in the functional constraints. Every figure is taken from the tools' own reports.

First RTL (b1)
--------------

The first clock tree was built on the 16-lane netlist (44,656 cells) in 7 minutes. Repair after the tree ran 900 passes.

.. list-table::
   :header-rows: 1

   * - Clock tree
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
   * - after the tree
     - -4.38
     -
     -
   * - after repair
     - -2.75
     - -902
     - +0.04

Repair added 2,345 hold buffers. Global route had no overflow and used 42% of the routing resources. This was a development run, and it was stopped when the 12-lane netlist replaced the first one. No timing was reported for its global route, and it was not routed in detail.

Unbuffered tie and scan-enable nets (b2)
----------------------------------------

The 12-lane netlist on placement p5 (27,978 instances) took 6.5 minutes through the clock tree. Repair added 1,605 hold buffers (``sg13g2_dlygate4sd3_1``), 3.5% of the cell area, and utilization rose from 60% to 68%. Hold ended on its 50 ps margin. Global route had no overflow and used 38.7% of the resources, and its repair added 554 more hold buffers.

.. list-table::
   :header-rows: 1

   * - Stage
     - Step
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
   * - clock tree
     - after the tree
     - -0.52
     -
     - -0.49
   * - clock tree
     - after repair
     - -0.32
     - -0.96
     - +0.05
   * - global route
     - before repair
     - -0.53
     -
     - -0.09
   * - global route
     - after repair
     - +0.004
     -
     - +0.050

The run then sat on one thread for more than 15 minutes without writing a line to the log. A stack taken with gdb showed the antenna checker inside ``repair_antennas``::

    #5  ant::wiresToPolygonSetMap(odb::dbWire*, ...)
    #6  ant::AntennaChecker::Impl::buildLayerMaps(odb::dbNet*, ...)
    #10 grt::RepairAntennas::checkAntennaViolations(...)

Three nets of the placed partition had never been buffered. One ``sg13g2_tiehi`` drove the ``RESET_B`` pin of every flop without a reset (8,642 pins), one ``sg13g2_tielo`` drove 443 pins, and ``scan_en`` reached 8,806 scan enables. ``repair_design`` leaves constant nets alone, and the functional constraints hold ``scan_en`` and ``test_mode`` by case analysis. All three nets also break the kit's fanout limit of 8, which sign-off enforces.

The fix was placed in the tree stage, ahead of the tree. Each run of eight neighbouring pins on a tie net now gets its own tie cell, which gave 1,137 tie cells in place of 2. ``repair_tie_fanout`` was not used because it ignored its ``-max_fanout`` here and made one tie cell per pin (9,084). ``repair_design`` then runs once with the case analysis on ``scan_en`` and ``test_mode`` lifted, which added 1,574 buffers in 4 nets (1.1% of area). Both repairs belong in the placement stage and are reported there. Run b2 did not reach detailed routing.

Routing layers and diode supplies (b3)
--------------------------------------

Run b3 repeats b2 on the same netlist with the fanout repair. The clock tree took 7 minutes, repair added 1,606 hold buffers, and utilization came to 69%.

.. list-table::
   :header-rows: 1

   * - Clock tree
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
   * - after the tree
     - -0.53
     -
     - -0.49
   * - after repair
     - -0.21
     - -0.29
     - +0.05

The first detailed route stopped at once::

    [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

The routing layers now come from ``set_routing_layers`` alone, with Metal2 to Metal5 for signals and pin access on Metal1. ``route.tcl`` writes ``7_groute.odb`` before detailed routing, so ``ROUTE_FROM=7_groute`` can restart from it. The second global route had no overflow and used 40.6% of the resources.

.. list-table::
   :header-rows: 1

   * - Global route
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Hold TNS (ns)
   * - before repair
     - -0.53
     - -5.05
     - -0.09
     - -1.93
   * - after repair
     - +0.001
     - 0.00
     - +0.034
     - 0.00

Antenna repair on the global route inserted 197, 14 and 6 diodes in its three rounds. The detailed route, restarted from ``7_groute.odb``, ended with no router violation and no antenna violation, and then failed its own supply check::

    ERROR: 72 supply pins unconnected

The pins listed were those of the new diodes (``ANTENNA_218/VDD`` and others). Diodes inserted in the antenna rounds after detailed routing had not been connected to the grid, so ``route.tcl`` now runs ``global_connect`` after them. The database was not kept because placement p8 (outline 1,341 um) had replaced p5 in the meantime. Fill, GDS and views were not run.

First routed partition (b4)
---------------------------

Run b4 is the first on placement p8 (27,978 instances, outline 1,341.12 x 1,341.90 um). The clock tree took 7 minutes and left -0.33 ns of setup and -0.54 ns of hold before repair. Repair added 1,701 hold buffers (``sg13g2_dlygate4sd3_1``), 3.0% of the cell area, and utilization came to 65%.

.. list-table::
   :header-rows: 1

   * - Clock tree, after repair
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
   * - slow
     - -0.04
     - -0.16
     - +0.04
   * - fast
     - +0.63
     - 0.00
     - +0.05

.. list-table::
   :header-rows: 1

   * - Register clock arrival
     - Earliest (ns)
     - Latest (ns)
     - Mean (ns)
     - Spread (ns)
   * - slow
     - 2.424
     - 3.147
     - 2.828
     - 0.724
   * - fast
     - 1.213
     - 1.540
     -
     - 0.327

Global route had no overflow and used 38.5% of the resources.

.. list-table::
   :header-rows: 1

   * - Global route
     - Setup slow (ns)
     - Hold slow (ns)
     - Setup fast (ns)
     - Hold fast (ns)
   * - before repair
     - -0.59
     - -0.09
     - +0.70
     - -0.22
   * - after repair
     - -0.29
     - +0.06
     - +0.71
     - +0.03

Setup repair itself ended at +0.002 ns. The 245 hold buffers that followed, and their legalization, took setup back to -0.29 ns.

Detailed routing reached 0 violations after 8 iterations with 8 antenna violations. One round of diodes and routing brought both counts to 0. The route stage took 46 minutes, of which global route and repair took 2 and detailed routing 44. Fill and GDS took 4 minutes.

The views were extracted with the nominal rules and the kit's cut resistances, with capacitance scaled by 1.12 at slow and 0.88 at fast. Each corner was timed in a session of its own, with the views constraints, which set no driving cells.

.. list-table::
   :header-rows: 1

   * - Extracted views
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Hold TNS (ns)
   * - slow
     - -0.73
     - -12.70
     - -0.03
     - -0.03
   * - fast
     - +0.77
     - 0.00
     - -0.07
     - -0.07

The worst setup paths run from ``code_1_data[0]_reg`` to the lanes' ``shadow_start_chip_reg``. Against the extracted views the global route was 0.44 ns optimistic on setup at slow and 0.10 ns optimistic on hold at fast. The SPEF reader also dropped the parasitics of the split tie nets::

    [WARNING STA-1652] build/asi_corr/views/asi_corr_slow.spef line 133823, pin _18764__tie921:46 not found.

A split tie net had the same name as its tie cell, so the reader took the net's internal nodes for pins of that cell. The split nets now end in ``_net``. The H-tree's tap nets had the same fault and are now named ``htree_tap_*_clk``. Repair on the global route now works to margins of 0.2 ns on setup and 0.12 ns on hold, and repairs setup again after the hold buffers. Run b4 failed setup at slow and hold at both corners on the extracted views.

Repair margins and the buf_1 paths (b5)
---------------------------------------

Run b5 repeats b4 on placement p8 with the fixes above. The clock tree gives the figures of b4, since the script differs only in the names of the tie nets. Global route had no overflow and used 38.5% of the resources.

.. list-table::
   :header-rows: 1

   * - Global route, after repair
     - Setup slow (ns)
     - Hold slow (ns)
     - Setup fast (ns)
     - Hold fast (ns)
   * - b4
     - -0.29
     - +0.06
     - +0.71
     - +0.03
   * - b5, new margins
     - -0.32
     - +0.13
     - +0.70
     - +0.03

Setup repair ended at +0.142 ns, short of its 0.2 ns margin on 4 endpoints, of which ``ring_out_data[2]`` was the worst. Legalization, the incremental route and 326 antenna diodes then took the lane NCO path (``drift[0]`` to ``nco_frequency[19]``) to -0.32 ns. The worst hold path at fast runs from ``ring_in_data[4]`` to ``u_ring.in_data[4]_reg`` (+0.03 ns).

The first pass of detailed routing left 14,460 violations, and 8 iterations brought them to 0. The 26 antenna violations that followed took a round of diodes and routing, which left 0 router violations and 1 antenna violation, and a third round cleared that one. The route stage took 49 minutes. ``7_route.odb`` has 0 router violations, 0 antenna violations and a utilization of 67%. It holds 2,798 hold buffers (``sg13g2_dlygate4sd3_1``) with 45,690 um\ :sup:`2`, 4.8% of the cell area.

The views were extracted as in b4, and no SPEF warnings are left.

.. list-table::
   :header-rows: 1

   * - Extracted views
     - Corner
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Hold TNS (ns)
   * - b4
     - slow
     - -0.73
     - -12.70
     - -0.03
     - -0.03
   * - b4
     - fast
     - +0.77
     - 0.00
     - -0.07
     - -0.07
   * - b5
     - slow
     - -1.18
     - -11.48
     - +0.16
     - 0.00
   * - b5
     - fast
     - +0.79
     - 0.00
     - +0.04
     - 0.00

Hold is met at both corners, but setup at slow is worse than in b4. The worst paths start at ``u_updater.lane[3]_reg`` and pass through the ``sg13g2_buf_1`` fanout buffers of ``repair_design``, each of which takes about 1 ns on its extracted wire::

    0.84  u_updater.lane[3]_reg/Q (sg13g2_sdfrbpq_1)
    0.97  fanout10935/X (sg13g2_buf_1)
    0.97  _24657_/Y (sg13g2_inv_1)
    0.85  fanout10681/X (sg13g2_buf_1)
    1.05  fanout10680/X (sg13g2_buf_1)
    1.62  _24886_/Y (sg13g2_nand3_1)
    1.15  _24887_/Y (sg13g2_o21ai_1)
   -1.18  slack (VIOLATED)

A repair on the extracted parasitics after detailed routing is needed, with ``repair_design`` and ``repair_timing``, legalization, and incremental global and detailed routing. It was not run on b5.

Top clock tree and global route (h1)
------------------------------------

Run h1 is the top on placement t3 with the partition views of b4. The H-tree was built in 1 minute, and 2,348 pins moved to the top's own tree.

.. list-table::
   :header-rows: 1

   * - H-tree
     - Value
   * - root
     - (1,364.88, 1,721.79)
   * - stub x positions
     - 995.04 and 1,734.72 um
   * - trunk, each side
     - 369.84 um
   * - stub, spine centre line to partition pin
     - 376.61 um

The first tree runs used the placement-stage abstract of the partition. Its ``core_clk`` pin carries the unbuffered clock net of the placed partition (8 pF), so the taps read 5 ns and balancing stopped at its cap of 40 buffers. With the views of the routed partition the tree balanced as follows::

    slow: taps 0.788 ns, partition insertion 2.393 ns, target 3.181 ns, top registers 2.272 ns
    7 buffers balance the top's tree
    slow: top registers 3.177 ns, offset -0.003 ns
    fast: top registers 1.430 ns, offset -0.046 ns

The tree stage also put a repeater into the H-tree feed through ``-repair_clock_nets``, which the top's tree no longer uses. The tie nets (2,873 and 1,177 pins) and ``scan_en`` (3,398 pins) were unbuffered as in the partition and take the same repair. The tree left -0.23 ns of setup and -0.41 ns of hold before repair, and repair added 749 hold buffers.

.. list-table::
   :header-rows: 1

   * - Clock tree, after repair
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
   * - slow
     - -0.01
     - -0.08
     - +0.06
   * - fast
     - +2.14
     - 0.00
     - +0.05

On the placement estimate the tap report gives late arrivals of 0.827 ns at slow and 0.421 ns at fast on all four taps, with a spread of 0.001 ns. Three checks were seen to fail on a bad input:

* ``report_taps.tcl`` on a copy with ``htree_tap_ne`` swapped to ``sg13g2_dlygate4sd3_1`` reported a spread of 1.150 ns and exited with 1.
* ``htree.tcl`` on a copy with ``u_corr_ne`` moved by 9.6 um reported "u_corr_ne core_clk is off its stub line" and exited with 1.
* ``gds.py`` without the GDS of the 256x64 SRAM reported "RM_IHPSG13_1P_256x64_c2_bm_bist has no layout in the GDS files" and exited with 1.

Global route did not converge and was stopped after 30 minutes and 255 extra iterations. The router kept dropping the H-tree's non-default rule to make room::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: htree_feed

A diagnostic run with congestion allowed left 3,468 overflowing edges. Of these, 2,400 lie over the partitions, where the abstract leaves no capacity, and the rest lie in the two channels within about 250 um of the spine. The nets that spill are the chain and ring hops that run along the channel (``u_corr_se`` to ``u_corr_ne`` across the spine, and ``u_corr_nw`` into the top) and the 64 partition scan nets. The scan nets run from the south edge up the 40 um channel to pins on the spine edge::

    [('chain_data\[96\]', 84), ('chain_data\[105\]', 79), ('net10416', 73), ...]
    net10416: hold buffer in the channel -> u_corr_se scan_out[7] at (1653.98, 1344.68)

.. list-table::
   :header-rows: 1

   * - Diagnostic global route
     - Overflowing edges
   * - congestion allowed
     - 3,468
   * - Metal2 to Metal4 derating lowered to 0.1, 0.1 and 0.0
     - 1,255

Lowering the derating did not clear the overflow, and a region adjustment can only lower capacity. Removing the TopMetal1 blanket from the abstract changed nothing either, because the global router still counted no TopMetal1 over the partitions. The overflow is a floorplan matter of channel width or of the partitions' scan and corner pins, and the top was not routed.

Changes after these runs
------------------------

Runs b1 to b5 and h1 were made on an earlier pin placement. The global route of h1 overflowed in the channels, so the partition's chain and ring pins have moved from its east (channel) edge to its north (spine) edge near the north-east corner, and the top's ``scan_in`` and ``scan_out`` ports have moved from the south channel to the west and east ends of the spine. The tie-net and scan-enable fanout repair has moved from the clock-tree stage to the placement stage (``flow/common/fanout.tcl``). ``sg13g2_buf_1`` is left out of repair because of the b5 paths. An ECO stage (``flow/common/eco.tcl``) now repairs timing on the extracted layout after detailed routing.

Partition with spine-edge pins, to GDS (b6)
-------------------------------------------

Run b6 builds the partition from synthesis with the changes above (placement p9, four threads a stage). Placement ends with a worst slack of +0.01 ns at slow and 59% utilization (1,048,863 um\ :sup:`2`). The tie nets were split into 1,135 tie cells, and the scan enable took 1,579 buffers in two nets.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Hold TNS (ns)
   * - clock tree, before repair
     - -0.24
     -
     - -0.67
     -
   * - clock tree, after repair (1,670 hold buffers)
     - +0.04
     - 0.00
     - +0.05
     - 0.00
   * - global route, before repair
     - -0.56
     - -2.20
     - -0.12
     - -0.57
   * - global route, after repair (28 hold buffers)
     - +0.21
     - 0.00
     - +0.03
     - 0.00
   * - extracted route, before the ECO
     - -0.66
     - -5.88
     - -0.07
     - -0.31

The figures are the worst of both corners. Global route had no overflow (38.5% of the resources). Antenna repair on the global route inserted 147 and 25 diodes. Detailed routing ended with no router violation after the antenna rounds, and the route stage took 41 minutes, 39 of them in detailed routing. Utilization after routing is 67% (1,192,571 um\ :sup:`2`).

The first ECO repaired on the extracted layout to +0.05 ns of setup (its margin) and added hold buffers, but its detailed routing stopped at once on wires of the main route:

::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1308, 1341.06) end=(1308.48, 1340.64), layer Metal4 on net ring_out_data[0]
    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(53.075, 122.43) end=(53.28, 123.06), layer Metal2 on net _18765__tie4_net

The written database holds these wires as orthogonal jogs (``write_def`` of ``7_route.odb`` shows them). The ECO had extracted the layout in its own session, and extraction rewrites the routed wires, so detailed routing then read some of them back as diagonals. Extraction now runs in a session of its own for each corner (``flow/common/extract_stage.tcl``), and the ECO reads the SPEF files. The port nets are also routed again in every ECO. The third ECO run touched 1,154 nets, removed 1,017 wires, added 104 hold buffers and routed to no violation (67%, 1,194,688 um\ :sup:`2`).

Fill and GDS (``runs/asi_corr_routed.png``) and the three views followed, each view from an extraction in a session of its own:

.. list-table::
   :header-rows: 1

   * - Extracted, views constraints
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
   * - slow
     - -0.03
     - -0.03
     - +0.18
   * - typical
     - +0.55
     - 0.00
     - +0.11
   * - fast
     - +0.76
     - 0.00
     - +0.04

The one slow path left runs from ``u_fetch.visit[0]_reg`` to ``g_lane[7].u_lane.active_request_reg``. It passes an ``sg13g2_o21ai_1`` (``_19398_``) that takes 1.67 ns on its load, for which repair reported ``RSZ-0075 makeBufferedNet failed``. The ECO repaired to a 0.05 ns margin, and the incremental routing took 0.08 ns. The log of the successful ECO run was overwritten by a later run that was stopped at once, so its repair lines are not kept. The partition's ECO ran before the ECO script took its top-only changes (the top's utilization limit and the H-tree's nets). A rebuild from the commit runs the current script, whose partition branch differs only in the utilization limit of the first setup pass (78% in place of 76%, with the partition at 67%).

Top with the new pins and the routed partition (h2)
---------------------------------------------------

Run h2 places the top again with the scan data ports at the spine ends (placement t4: worst slack -0.02 ns, TNS -0.03 ns at slow) and builds its clock trees with the views of b6. The H-tree came out as in h1: root at (1,364.88, 1,721.79), stubs at x = 995.04 and 1,734.72 um, trunks of 369.84 um and stubs of 376.61 um. The top's own tree took 2,348 pins and eight root buffers for balance:

::

    slow: taps 0.788 ns, partition insertion 2.461 ns, target 3.249 ns, top registers 3.288 ns, offset +0.039 ns
    fast: taps 0.401 ns, partition insertion 1.056 ns, target 1.457 ns, top registers 1.474 ns, offset +0.017 ns

A trial of the H-tree, tree and global route on the placement-stage abstract showed that the hops no longer spill into the channels. Its tree was badly balanced, because that abstract carries the partition's unbuffered clock net, and a diagnostic global route with congestion allowed left 98 overflowing edges, 66 of them at the root of the top's own tree among its delay buffers and one at a snapshot SRAM pin.

The first global route of h2 then ran through round after round of 50 extra iterations, each ending with a non-default rule dropped:

::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: htree_feed
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: ring_clk
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: htree_stub_west

It was stopped after 15 minutes. Diagnostic global routes of five iterations showed the cause:

.. list-table::
   :header-rows: 1

   * - Diagnostic global route
     - Rules dropped
     - Overflow at the end
   * - clock nets on Metal5 and TopMetal1, every rule kept
     - 18 nets, every clock net with a rule
     - 0, once the rules were gone
   * - as above, rules kept on the H-tree alone
     - 4 nets
     - 45
   * - clock nets on Metal4 to TopMetal1, every rule kept
     - none
     - 0

Held to Metal5 and TopMetal1, the vertical clock wires had only TopMetal1, whose tracks the straps take over the channels and the spine, and double width and spacing did not fit. The top's clock nets now route on Metal4 and above, so the trunk stays on Metal5 and the vertical branches use TopMetal1 or Metal4.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
   * - clock tree, before repair
     - -0.32
     -
     - -0.41
   * - clock tree, after repair (682 hold buffers)
     - 0.00
     - 0.00
     - +0.05
   * - global route, before repair
     - -0.46
     - -1.79
     - +0.01
   * - global route, after repair (407 hold buffers)
     - +0.25
     - 0.00
     - +0.12

The figures are the worst of both corners. With the new layers global route had no overflow (22.0% of the resources) and kept every rule. The route stage placed 935 diodes at the partitions' pins and the gates that they drive, and the antenna rounds nine more. Detailed routing took 26 minutes and ended with no router violation and no antenna violation.

The first ECO of h2 started at -0.12 ns of setup and -0.01 ns of hold on the extracted layout and stopped in hold repair:

::

    [ERROR RSZ-0025] max utilization reached.

The top counts its partitions as placed area (87% after routing), so the ECO now takes the limit of the top's route stage, 92%, at the top. The second ECO added 39 buffers in 29 nets for slew, capacitance and fanout, resized four cells for setup and added three hold buffers, and routed to no violation. Its views read +0.11 ns of setup and +0.19 ns of hold at slow and +0.05 ns of hold at fast, but three nets of the H-tree had lost their connections:

::

    fail slow_1p08V_125C: 3 of 22053 loaded nets have no or partial parasitics (unrouted or open?): htree_feed, htree_trunk, htree_stub_west

The trunk in ``7_route.odb`` runs unbroken from the west stub to the east stub on Metal5; after the ECO its Metal5 wire stops 1.9 um short of the root's via and 177 um short of the east trunk buffer. The ECO had kept these wires with their double-width rule and let detailed routing repair around them. The H-tree's nets are now routed again in every ECO, as the nets of changed cells are.

The third ECO touched 350 nets, removed 308 wires, added three hold buffers and routed to no violation and no antenna. The H-tree's nets are whole again, and the views of the final top read:

.. list-table::
   :header-rows: 1

   * - Extracted, with the partition views
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
   * - slow
     - +0.11
     - 0.00
     - +0.19
   * - typical
     - +1.69
     - 0.00
     - +0.11
   * - fast
     - +2.40
     - 0.00
     - +0.05

The top's sign-off run on this layout found no open, short or router violation, and passed DRC and LVS with the partition taken from its own run. The tap arrivals and the flat timing of the assembled design are in ``runs/final_checks.rst``, and the sign-off verdicts in ``runs/signoff.rst``.

Partition with the tree repairs (b7)
------------------------------------

Run b7 builds the partition from the netlist of b6 with the clock tree repairs, the tie nets binned in 40 um squares and the SRAM output registers placed at their pins (placement p10: worst slack -0.08 ns at slow, 59% utilization, 1,582 tie cells, 113 registers moved). Setup and hold repair on the global route work to margins of 0.2 ns and 0.12 ns, with 20% slew and capacitance margins in ``repair_design``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Hold TNS (ns)
   * - clock tree, before repair
     - -0.20
     -
     - -0.43
     -
   * - clock tree, after repair (1,477 hold buffers)
     - -0.04
     - -0.05
     - +0.04
     - 0.00
   * - global route, before repair
     - -0.53
     - -2.72
     - -0.07
     - -1.65
   * - global route, after repair (1,227 hold buffers)
     - +0.18
     - 0.00
     - +0.04
     - 0.00
   * - extracted route, before the ECO
     - -0.38
     - -1.09
     - -0.11
     - -0.51

The figures are the worst of both corners. The hold buffer counts are taken from the databases (``sg13g2_dlygate4sd3_1`` cells named ``hold*``), because the closing line of ``repair_timing -hold`` counts only the buffers after its last thousand (it printed 50 on the global route). The counts given for b6 came from that line and were not checked against its databases, so they may be low by the same fault. Global route had no overflow (36.0% of the resources). Detailed routing left 13,175 violations after its first pass and none after the eighth, in 51 minutes, and two antenna rounds of 31 and 8 diodes took 15 minutes each. ``7_route.odb`` has no router or antenna violation and a utilization of 68% (1,203,982 um\ :sup:`2`).

The first ECO was stopped at its first repair, because its extracted parasitics were incomplete on 767 clock nets:

::

    [WARNING STA-1652] build/asi_corr/eco/slow.spef line 655520, pin clkbuf_0_g_lane\[0\].u_lane.g_word_gate\[1\].u_gate.gated_clk_split1:60 not found.
    [WARNING STA-1652] build/asi_corr/eco/slow.spef line 656798, pin clkbal_150:8 not found.

The fanout clones and balance buffers of the tree stage give their output nets their own names, which is the fault that b4's tie nets had. The SPEF reader takes ``clkbal_150:8``, an inner node of net ``clkbal_150``, for pin 8 of instance ``clkbal_150`` and drops it. The extraction and ECO stages now rename every net that shares its name with an instance before any SPEF is written or read, and extraction fails if one is left (seen to fail on ``7_route.odb`` of b7: ``767 nets share a name with an instance``).

The second ECO read the extracted layout without a warning. ``repair_design`` added 28 buffers in 24 nets, setup repair resized 14 cells and swapped pins on four to +0.111 ns against its 0.1 ns margin, and hold repair added 188 buffers. The incremental routing touched 1,646 nets and removed 1,416 wires, and two antenna rounds placed 47 diodes. ``7_eco.odb`` has no router or antenna violation (68%, 1,207,801 um\ :sup:`2`), and the stage took 52 minutes.

.. list-table::
   :header-rows: 1

   * - Extracted, views constraints
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
   * - slow
     - -0.004
     - -0.004
     - +0.15
   * - typical
     - +0.65
     - 0.00
     - +0.11
   * - fast
     - +0.81
     - 0.00
     - +0.06

The one path left is that of b6, ``u_fetch.visit[0]_reg`` to ``g_lane[7].u_lane.active_request_reg``. Its ``sg13g2_o21ai_1`` (``_19398_``, for which the kit has no larger size) sits at (762, 268) um and drives two fanout buffers at (755, 631) and (879, 643) um, 116 fF with 1.74 ns of slew and 1.40 ns of delay at slow:

::

         2  115.9996    1.7437    1.4039    8.5276 ^ _19398_/Y (sg13g2_o21ai_1)
         8   56.4637    0.1657    0.6881    9.2157 ^ fanout9960/X (sg13g2_buf_4)
                                                    -0.0041   slack (VIOLATED)

Repair reported ``RSZ-0075 makeBufferedNet failed`` for that driver in every setup pass of the ECO, so the net was never buffered, and sizing elsewhere on the path fell 0.004 ns short after the hold buffers and the routing. A buffer at the driver, or the gate moved towards its loads, would take about 1 ns off the path. That needs another ECO round and was not run, because the top's tree and routing were built on the views of this layout.

The tree repairs cleared the two items of b6's sign-off run that came from the builder's tree: no clock net drives more than eight loads, and clock slew meets 150 ps on every register (``runs/signoff.rst``).

Top with the balanced own tree (h3)
-----------------------------------

Run h3 places the top again with the tie and SRAM-output placement of the partition (placement t5: worst slack -0.02 ns, TNS -0.03 ns at slow, 818 tie cells, 128 snapshot output registers moved to their SRAM pins) and builds its clock trees with the views of b7. The H-tree came out as in h2: root at (1,364.88, 1,721.79), stubs at x = 995.04 and 1,734.72 um, trunks of 369.84 um and stubs of 376.61 um.

In h2 the top's own tree was balanced only by eight buffers at its root, so its mean arrival met the partitions' but its registers spread over 0.74 ns at slow in flat timing. The tree stage now runs the partition's balance script on the top's own tree first, with the taps' arrival and the partitions' insertion from their views as the target, and then the root loop, which added nothing:

::

    clock balance: 3137 registers from 2.065 to 2.786 ns at slow, target 3.477 ns
    clock balance: pass 1, 2 chains of 12 buffers, registers from 2.855 to 3.167 ns, next step 0.086 ns
    clock balance: pass 6, 3 chains of 3 buffers, registers from 3.382 to 3.562 ns, next step 0.110 ns
    clock balance: 98 buffers added
    slow: taps 0.785 ns, partition insertion 2.692 ns, target 3.477 ns, top registers 3.482 ns, offset +0.005 ns
    fast: taps 0.400 ns, partition insertion 1.160 ns, target 1.560 ns, top registers 1.565 ns, offset +0.005 ns

Four chains ran past the target by up to 70 ps, each on a register whose neighbours had set the chain's length. The fanout split cloned the two ring-clock buffers that drove 16 loads in h2. A trial of the H-tree and tree on the placement-stage abstract, made only to try the script, gave nothing to judge, as in h2, because that abstract carries the partition's unbuffered clock net (taps at 4.98 ns).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
   * - clock tree, before repair
     - -0.79
     -
     - -0.42
   * - clock tree, after repair (258 hold buffers)
     - +0.01
     - 0.00
     - +0.05
   * - global route, before repair
     - -0.32
     - -0.78
     - +0.01
   * - global route, after repair (773 hold buffers)
     - +0.21
     - 0.00
     - +0.12
   * - extracted route, before the ECO
     - +0.08
     - 0.00
     - +0.04

The figures are the worst of both corners, and the hold buffer counts are those of the databases. Global route had no overflow (20.8% of the resources) and kept every non-default rule. The route stage placed 935 diodes at the partitions' pins and the gates that they drive and 24 on the global route, and three antenna rounds after detailed routing placed 38 more. It ended with no router or antenna violation and took 57 minutes.

The ECO read the extracted layout after renaming 100 nets of the clone and balance buffers. ``repair_design`` added 54 buffers in 31 nets, mostly for capacitance, setup repair resized two cells to +0.186 ns, and hold repair added three buffers. The incremental routing touched 414 nets and removed 357 wires, two antenna rounds placed four diodes, and ``7_eco.odb`` has no router or antenna violation (87%, 8,133,406 um\ :sup:`2`). The stage took 24 minutes.

.. list-table::
   :header-rows: 1

   * - Extracted, with the partition views
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
   * - slow
     - +0.22
     - 0.00
     - +0.22
   * - typical
     - +1.73
     - 0.00
     - +0.09
   * - fast
     - +2.30
     - 0.00
     - +0.07

The taps of the final top arrive within 5 ps of each other at slow (0.891 to 0.896 ns late) and 1 ps at fast, and the top's own registers at a mean of 3.708 ns at slow, 0.23 ns later than the placement estimate of the tree stage (3.482 ns). The tap report, the flat timing and the clock report of the assembled design are in ``runs/final_checks.rst``, and the sign-off verdicts in ``runs/signoff.rst``.

H-tree on its planned layers, trial (h4)
----------------------------------------

Run h3 routed the H-tree's feed and stubs on Metal4. The global router works in 7.2 um cells, and a cell over a gap between the top's TopMetal1 strap pairs holds three TopMetal1 tracks, which the double-width rule takes whole, so the router took Metal4. The tap report of h3's final database, read with the layer check that the tap report now carries, shows it:

::

    htree_feed       planned TopMetal1 um by layer: Metal4 1716.5, Metal5 18.6, Metal3 1.8
    htree_trunk      planned Metal5    um by layer: Metal4 23.4, Metal5 750.2, Metal3 2.3
    htree_stub_west  planned TopMetal1 um by layer: Metal3 19.0, Metal4 736.7
    htree_stub_east  planned TopMetal1 um by layer: Metal3 2.3, Metal4 732.9
    misses 11

Three changes followed. The top's TopMetal1 pairs are now placed mirror-symmetric about the die centre with a gap on the centre line. The H-tree script finds, by query, the gap of at least 9.84 um nearest the root and nearest each stub's partition pins, and stands the port, root, trunk-end and tap buffers on the gaps' centre lines (feed at x = 1,364.90 um, stubs at 988.70 and 1,741.10 um, 376.2 um either side). Before detailed routing the route stage replaces the global router's guides of the feed, the trunk and both stubs with guides on their planned layers. The ECO stage does the same after its incremental global route.

Run h4 is a trial of these changes: the top from its floorplan to detailed routing, on the partition views of b7 and the top netlist of commit 073fe52, in a scratch build outside ``make``. Global route had no overflow and kept every rule, and detailed routing ended with no router or antenna violation. Every branch is on its planned layer at double width:

::

    htree_feed       planned TopMetal1 um by layer: Metal5 7.5, TopMetal1 1715.6
    htree_trunk      planned Metal5    um by layer: Metal4 12.6, Metal3 9.2, Metal2 7.3, Metal5 744.3
    htree_stub_west  planned TopMetal1 um by layer: Metal5 7.1, TopMetal1 739.9
    htree_stub_east  planned TopMetal1 um by layer: Metal5 6.4, TopMetal1 736.6
    misses 0

The short pieces off the trunk's layer are the drop to ``htree_own``, two rows below the root, and the pin access of the buffers. Global route read setup +0.21 ns and hold +0.10 ns after repair. h4 was not taken through the ECO, extraction or sign-off, so its taps, IR drop and DRC are not measured; the soft blockages over the channels were in its floorplan as well.

Partition ECO with the far-load step (b8)
-----------------------------------------

Run b8 repeats the ECO of b7 on b7's routed database (``7_route.odb``) with two changes in ``flow/common/eco.tcl``.

The ECO of b7 read the extracted parasitics and gave the nets that repair changed no parasitics at all. Its log shows it:

::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.

Those nets were timed without wire, so the ECO read +0.1 ns where sign-off then read -0.004 ns. The ECO now sets placement estimates as the source before it reads the SPEF of each corner, so that the nets repair changes are estimated and the rest keep their extraction. The first setup repair then starts from -0.380 ns, as b7's did, but stops at -0.068 ns on ``ring_out_data[2]``, a port path whose nets the repair had touched; b7's repair reported no violation at that point.

The second change buffers far loads of single-size gates (``flow/common/far_loads.tcl``). Every ``repair_timing`` of the ECO now keeps its output, collects the drivers that rebuffering failed on (RSZ-0075) and reports each with its slack at the end. After the first setup repair, every net of a setup path below the 0.1 ns margin whose driver has no larger size in the kit, or whose rebuffering failed, gets an ``sg13g2_buf_8`` at its driver when its loads lie more than 100 um away. The stage fails if a net that repair could not rebuffer still misses setup. In b8 the repair itself reached the ``o21ai_1`` path of b7 (from -0.250 ns to +0.030 ns in eight iterations), no rebuffering failed, and the far-load step found no net to buffer:

::

    far load: 0 nets buffered at their drivers
    rebuffering failed on 0 nets, 0 of them below zero slack

The step was tried once on b7's routed database alone, without the repair. There it buffered five nets, the ``o21ai_1`` among them. That session did not estimate the changed nets again, so the gain was not measured, and the step has not yet buffered a net in a whole run.

The rest of the ECO was as in b7: 28 buffers for design repair, 188 hold buffers, 1,671 nets touched and 1,439 wires removed, 59 diodes in two antenna rounds, and no router or antenna violation at 68% (1,207,991 um\ :sup:`2`). The flow's extraction of the final database reads setup +0.05 ns at slow and +0.82 ns at fast, and hold +0.06 ns at fast and +0.15 ns at slow.

The first attempt at b8 routed to the end and then stopped on its last line:

::

    Error: eco.tcl, 128 invalid command name "lations"

``eco.tcl`` had been edited while the stage ran, and OpenROAD reads a script as it goes, so the stage read a shifted line. The stage was run again unchanged (1 hour 48 minutes on four threads beside other runs). Scripts that a running stage reads are no longer edited.

Top on b8's views with the reset budget (h5, h6)
------------------------------------------------

Run h5 builds the top from synthesis with every change since h3 (the reset-level outputs of the RTL, the mirror-symmetric TopMetal1 pairs, the H-tree guides, the soft blockages over the channels) on the partition views of b8, on four threads. It routed with no router or antenna violation, and its ECO was stopped at the end of its session. Run h6 is h5 from detailed placement on, with the partitions' reset budget in the top's repair (``flow/top/budgets.tcl``, commit 5925eae). The views of b8 are byte-identical to those of the clean run k2 (``runs/clean_run.rst``), so h6 is the top on the clean partition.

Flat timing of b7 and h3 had measured ``rst_n`` at 3.36 to 3.44 ns after the copies' mean clock, against the 2.5 ns budget of the partition's functional constraints. The top timed each copy's ``rst_n`` only against the copy's timing model, which allows about 4 ns after the synchronizer's clock, so no stage repaired it. The path ran from the synchronizer's second stage through the test-mode multiplexer and three ``sg13g2_buf_2`` fanout buffers with slews up to 0.89 ns. The placement, tree and global-route stages now hold the data path from the synchronizer to each copy's ``rst_n`` to 2.2 ns (the budget less 0.3 ns), clock latency left out on both sides. A trial session of that repair on h5's placed database took the worst copy from -0.411 ns to +0.009 ns against the bound with four buffers, and h6's global-route report reads 1.86 to 1.94 ns for the four data paths. Flat timing of the final layouts measures 1.602 to 1.889 ns at slow (``runs/port_budgets.txt``).

.. list-table::
   :header-rows: 1

   * - Stage (h6)
     - Minutes
     - Result
   * - detailed placement
     - 1.6
     - worst slack -0.07 ns at slow, placement estimate
   * - H-tree and own tree
     - 2.7
     - -1.30 ns before repair, -0.00 ns setup and +0.05 ns hold after
   * - global and detailed route
     - 54.1
     - +0.19 ns setup and +0.12 ns hold after global-route repair (0.2 and 0.12 ns margins), no overflow, 0 router and 0 antenna violations
   * - extraction, ECO
     - 7.0, 25.7
     - -0.18 ns before repair on ``u_sorter.list_data[442]_reg``, +0.103 ns after; 75 design-repair buffers, 4 setup buffers, 1 hold buffer, 13 diodes, 736 nets touched, 0 violations
   * - fill, GDS, views
     - 0.6, 11.2
     - 87% design area utilization (partitions counted as placed area)

The routed ECO database keeps every branch of the H-tree on its planned layer, with the feed's pin access at the root on Metal4:

::

    H-tree branches as routed (8_final)
      pin access: htree_feed 28.5 um on Metal4 at htree_root/A
    htree_feed       planned TopMetal1 um by layer: TopMetal1 2041.1, Metal5 7.5, Metal4 28.5
    htree_trunk      planned Metal5    um by layer: Metal4 19.7, Metal3 7.4, Metal5 756.9, Metal2 8.4
    htree_stub_west  planned TopMetal1 um by layer: Metal5 7.1, TopMetal1 739.9
    htree_stub_east  planned TopMetal1 um by layer: Metal5 6.4, TopMetal1 739.9

The tap report of commit 5925eae counted the 28.5 um on Metal4 as a wire off plan and stopped the make target, and so did h5's routed database. The metal above the root is taken by the trunk on Metal5 and by the via stacks of the spine's grid every 7.56 um, so the router dropped the feed to Metal4 at y = 1,749.9 um and ran it 28.5 um down to the root's input at y = 1,721.4 um. The report now counts a drop of up to 40 um from a pin of the branch as pin access (commit 8876255) and still fails on h3's Metal4 feed and stubs. The feed's TopMetal1 total counts overlapping shapes: the ECO routes every ``htree`` net again, and the new feed sidesteps by 2.3 um between two tracks about every 50 to 100 um. Its taps arrive within 15 ps at slow and 7 ps at fast (``runs/final_checks.rst``).

Top balanced to the partitions' mean register arrival, trial (h7)
-----------------------------------------------------------------

Run h7 tried a cause of the shift-mode port-budget miss of h6. The partition's views stage writes the mean clock arrival at its registers beside each timing model (2.8998 ns at slow, where the model's clock-tree paths give 2.240 and 3.136 ns and h6 had balanced to their midpoint, 2.688 ns), and the top's tree stage balances to it. The partition's views came out byte-identical apart from the new file, and the top was rebuilt from its H-tree on six threads (branch ``balance``, not merged). Global route read +0.16 ns and the ECO started from -0.12 ns, with no router or antenna violation. The trial failed on three counts:

* The top's own registers now average 3.909 ns at slow against the copies' 3.715 to 3.727 ns, 0.18 ns late instead of 95 ps early, because extraction adds about 0.15 ns to the top's tree over the placement estimate that the balance uses.
* The miss it was meant to fix hardly moved: ``scan_in`` of ``u_corr_ne`` arrives 22 ps before its minimum at slow (46 ps in h6), although the top's reference moved 0.27 ns later. The top's clock offset is therefore not the whole cause, and the cause is not yet known.
* A new miss: ``ring_out_*`` of ``u_corr_nw``, which feeds the top's ring hub, reaches its minimum 79 ps short at slow, and ``hyp_*`` keeps only 67 ps of its maximum. The tap report also finds 10.1 um of the east stub on Metal2 away from any pin.

The change stays out of the main flow, and h6 remains the top of record.

Top trimmed to the copies on the extracted layout, trials (h8, h9)
------------------------------------------------------------------

Runs h8 and h9 tried the fix of the port-budget miss of the clean run k4 (``doc/clock.rst``, Top's own trees), on four threads in scratch builds outside the clean runs, with the partition of k4. Its views stage, run again with the new file, gave byte-identical timing views and abstract, and a mean register arrival of 2.7216 ns early and 3.0081 ns late at slow (1.1750 and 1.2987 ns at fast) from the partition's clock pin.

Run h8 is the ECO stage of commit cc373bd on k4's routed top (``7_route.odb`` and its extraction). Before the repair the top's registers arrived 0.185 ns after the copies' at slow and 0.052 ns at fast. The trim took one buffer off each of two root chains in its first round and off two more in its second (``clkbal_48``, ``clkbal_21``, ``clkbal_22``, ``clkbal_17``), which left the top +0.006 ns after the copies at slow and -0.001 ns at fast. The budget repair then found 19 copy pins short of the 50 ps margin (worst -0.039 ns), raised the hold uncertainty of 19 clock pins by up to 0.363 ns and met the margin in its second round (+0.052 ns). Detailed routing ended with no router or antenna violation. On the extracted result the top arrived 0.015 ns before the copies at slow and 0.048 ns before them at fast, and the least budget figure at the pins was +0.087 ns (``res_out_*`` of ``u_corr_nw`` at fast), as the flow measures it.

Run h9 builds the top again from its H-tree. Its tree stage ran the balance to the new target (3.655 ns at slow, the top's registers 3.626 ns on the estimate) and the output budgets of a working copy of ``flow/top/partition_clock.tcl`` that held output pins only: 17 pins short (worst -0.013 ns), 29 hold buffers beside the stage's 304. Its ECO, with the code of cc373bd, removed four root buffers (+0.192 ns to +0.015 ns at slow, +0.054 ns to +0.004 ns at fast) and found every budget met (+0.051 ns), and added 141 hold buffers in its ordinary repair. Detailed routing ended with no router or antenna violation. The own checks on the flow's views of h9's top and k4's partition (``make -k port-budgets clock-report flat-timing FLAT_FROM=views``) all passed:

* port budgets in both modes at slow and fast: least margin ``scan_in`` of ``u_corr_ne`` in shift mode, +0.141 ns at slow and +0.057 ns at fast; ``res_out_*`` of ``u_corr_nw`` +0.211 ns and +0.096 ns, ``ring_out_*`` +0.646 ns and +0.287 ns;
* skew over every ``core_clk`` sink 0.375 ns at slow and 0.181 ns at fast, insertion 3.862 ns and 1.628 ns;
* flat timing: whole design setup +0.060 ns at slow, hold +0.131 ns at slow and +0.053 ns at fast.

These figures rest on the flow's own extraction and views, not on the sign-off command's netlists and parasitics, and they are of a top at four threads; the release figures are those of the clean run k5 (``runs/clean_run.rst``).
