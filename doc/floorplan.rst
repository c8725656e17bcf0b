Trestle-ASI floorplan and power grid as built
=============================================

This document gives the floorplan, pins, power grid, scan chains and placement of ``asi_corr`` and ``asi_top`` as the flow builds them from the synthesized netlists. The scripts are ``flow/corr/*.tcl`` and ``flow/top/*.tcl``, driven by the make targets in ``flow/pnr.mk``. Every macro is found by query on its master and instance name, and every size below is derived from the netlist and the kit's views at run time. The figures are those of the current netlists, with 12 lanes per partition.

Partition outline
-----------------

Utilization is the area of the standard cells and the SRAMs divided by the core area, as the plan states it. Every cell other than a macro counts with each flop at the size of its scan twin, and port and repair buffers count once they exist. The check also reports the density of the cells in the core left outside the SRAMs and their keep-outs.

The floorplan stage counts the cells, swaps each flop's area for that of its scan twin, and adds the SRAMs. The core is the square that holds them at 56%, rounded up to the site width (0.48 um) and the row height (3.78 um).

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - cells in the netlist (flops)
     - 27,975 (8,701)
   * - cell area with scan flops
     - 758,352 um\ :sup:`2`
   * - SRAMs
     - 236,850 um\ :sup:`2`
   * - core edge, sqrt((758,352 + 236,850) / 0.56)
     - 1,333.1 um
   * - core
     - 1,333.44 x 1,334.34 um
   * - utilization at the floorplan
     - 55.9%
   * - cell density outside the SRAMs and keep-outs
     - 52.7%
   * - utilization after detailed placement
     - 58.9% (run p9)

The margin between die and core keeps the rails off the die edge, so that the partition's supply pins are its TopMetal1 straps alone. The netlist holds about 1.55 times the planned 18,000 cells at 12 lanes, so the outline comes out at 1.33 mm square against the estimated 1.27 mm.

Macros
------

In the frame of ``u_corr_sw`` (R0) north is the spine edge and east the channel edge. The SRAM signal pins lie on the south edge of each macro's LEF, so the orientation decides which way they face. Each macro is flush with the core on its outer sides.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Orientation
     - Lower-left (um)
     - Pins face
   * - ``u_code0.g_256x64.u_macro``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - MX
     - (3.84, 3.78)
     - north
   * - ``u_code1.g_256x64.u_macro``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - R90
     - (3.84, 162.56)
     - east
   * - ``u_store.g_64x64.u_macro``
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - R270
     - (1,272.92, 3.78)
     - west

Code 1 starts 40 um above code 0, so that the keep-out of code 0 is also the routing channel to the pins that lie under the foot of code 1. Each macro has a hard placement blockage of 40 um on its pin side and 20 um on its free sides, and none along the core edge. The store and its keep-out end at y = 808.26 um. The kit has no tap or end-cap cells, so the tap step only cuts the rows under the macros.

Pins
----

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Pins
     - Edge and layer
     - Place (R0 frame)
   * - central
     - ``core_clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``, ``smp_*``, ``hyp_*``
     - 109
     - north, Metal4
     - 1.92 um apart, centred on ``core_clk`` at x = 991.20 um, 350 um from the channel edge
   * - chain and ring
     - ``res_in_*``, ``res_out_*``, ``ring_in_*``, ``ring_out_*``
     - 116
     - north, Metal4
     - 1.44 um apart, from 21.60 um to 187.20 um west of the north-east corner
   * - supply
     - ``VDD``, ``VSS``
     - 52 each
     - TopMetal1
     - the TopMetal1 straps

The chain and ring pins share the spine edge with the central group, east of it. The floorplan stage stops if they do not fit within 250 um of the north-east corner (``corner_pin_span``) or come within 20 um of the central group. They were moved from the channel edge because at the top the hops between partitions ran along the 40 um channels and overflowed global route (run h1 in ``runs/backend.rst``). On the spine edge every hop crosses the mouth of a channel or the spine instead.

Each signal pin sits on a track of its layer. The partition routes Metal2 to Metal5, so no signal pin lies above Metal5.

Partition power grid
--------------------

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
     - Width, spacing, pitch (um)
     - Connects to
   * - Metal1
     - rails on every row
     - 0.44
     - TopMetal1, and Metal5 where a strap lies over the rail
   * - TopMetal1
     - vertical straps over the whole core, the supply pins
     - 2.2, 3.0, 25.08 for each VDD and VSS pair
     - Metal1, Metal5, SRAM Metal4 pins
   * - Metal5
     - horizontal straps over the standard cells, each over a rail of its own net
     - 0.9, 2.88, 60.48 for each VSS and VDD pair
     - Metal1 and TopMetal1 through the rails' stacks
   * - Metal5
     - horizontal straps over ``u_code0`` (macro grid, 2 um halo)
     - 1.8, 2.0, 12.0
     - SRAM Metal4 pins, TopMetal1

The SRAM pins ``VDD!`` and ``VDDARRAY!`` connect to ``VDD`` and ``VSS!`` to ``VSS``. They are Metal4 stripes across the macro. On the upright ``u_code0`` they are crossed by the Metal5 straps of its macro grid. On the quarter-turned ``u_code1`` and ``u_store`` they run parallel to Metal5 and are reached from the TopMetal1 straps by stacked vias. The ``VDDARRAY!`` pins of the store span only 18.9 um across the turned macro, so the strap offset is computed to centre a VDD strap on them. Every other supply pin span is at least 38.8 um wide and is crossed at a 25.08 um pitch wherever the straps fall.

The rails connect straight to TopMetal1 through via stacks at every crossing. Metal5 runs parallel to the rails, so the Metal5 straps over the standard cells lie exactly over rails of their own net, one VSS and VDD pair every 16 rows from 30.24 um above the core's bottom edge, and end where the rails end. They join the rails and TopMetal1 through the rails' stacks where they cross a TopMetal1 strap of their net, and add no via. pdngen cannot draw them, because it takes a Metal5 strap of the rail's net as an obstruction in the rail's stack and drops the stack (PDN-0179), and a Metal1 to Metal5 connection would run one via along the whole rail, across every Metal2 and Metal4 track. The power grid stage draws them after pdngen. They take 6 of every 144 Metal5 tracks (4.1%) over the cells.

The stage fails unless ``check_power_grid`` passes on both nets and every supply pin of every instance is on its supply net. An estimate at placement (placement parasitics, 10% input activity, slow corner, fed over the TopMetal1 pins) gives 132 mW and a worst static drop of 7.4 mV (0.69% of 1.08 V) on ``VDD`` and 8.5 mV (0.79%) on ``VSS``, against the partition's share of 2.0%. The sign-off run with the workload's activity decides. Note that the default activity also toggles the constant nets of tie cells, which gave one tie cell 0.58 mW of switching power and a local ``VSS`` drop of 2.68% on an earlier netlist.

Scan
----

Flops are swapped to their scan twins with ``scan_replace`` at the end of the floorplan stage, because on IHP it crashes once the power grid exists. After global placement the chains are stitched by location with odb, in ``flow/common/scan.tcl``:

1. The scan flops of one clock are sorted by height and split into bands of equal count, one band for each chain, from south to north.
2. Within a band, the flops are ordered in a serpentine over strips 20 um high.
3. A chain never ends on a synchronizer's first stage (an instance named ``*.stage[0]_reg``). Such a flop moves back behind the last flop that is not one.
4. ``scan_in[i]`` drives the first flop's ``SCD``, each ``Q`` drives the next ``SCD``, and the last ``Q`` drives ``scan_out[i]``. The tie and buffer that held the port low in the netlist are removed. Every ``SCE`` is on ``scan_en``.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Flops per chain
   * - ``asi_corr``
     - 0 to 7, ``core_clk``
     - 1,074 (1,072 on chain 7)
   * - ``asi_top``
     - 32 to 34 ``core_clk``, 35 ``sample_clk``, 36 ``ring_clk``
     - 1,046, 1,046, 1,045, 67, 189

Chains 0 to 31 of the top are those of the four partitions.

Placement
---------

Global placement runs timing-driven with a target density of the target utilization plus 0.08 (0.64 at the partition, 0.6 at the top) and one site of padding on each side of a cell. Its resizer only weights the nets (``-keep_resize_below_overflow 0``), because the buffers it kept from an early, crowded iteration added 17% of cell area on the first tries. The detailed stage buffers the ports, runs ``repair_design`` (which also buffers ``scan_en`` and the reset), makes two passes of ``repair_timing`` by sizing and buffering, then legalizes, mirrors and runs ``check_placement``. Ahead of that, two kinds of net that repair leaves alone are placed by script (``flow/common/fanout.tcl``): tie nets are split into runs of at most eight loads within 40 um squares, each with its own tie cell at its centre, and each SRAM data output whose loads lie more than 100 um off gets its lone register moved to the pin, just past the keep-out (any other load would get a buffer there). The plan has every snapshot output register within about 100 um of its pin, and the placer had pulled them up to 500 um off, 90 fF on ``B_DOUT`` against 64 fF (t4); 128 registers move at the top and 113 in the partition. Timing is reported at the slow corner with the functional constraints (5% derate, 0.21 ns setup uncertainty) and placement parasitics from the platform's RC values.

A stage fails on an illegal or overlapping macro, a supply pin off its net, an unconstrained endpoint or unclocked register, and any warning while the constraints are read, such as an object that matches nothing.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells placed
     - Utilization
     - WNS (ns)
     - TNS (ns)
   * - ``asi_corr``
     - 33,857 components, three SRAMs among them
     - 59%
     - -0.08
     - -0.08
   * - ``asi_top``
     - 19,724 components, four partitions and six SRAMs among them
     - (not a target)
     - -0.02
     - -0.03

These are the placements of runs p10 and t5 (p9 and t4 before the tie and SRAM-output placement: +0.01 ns and 58.9% at the partition, the same figures at the top), estimates before the clock tree and routing, with ideal clocks. The cell counts include the tie cells that split the tie nets and the scan-enable buffers. On an earlier netlist of 44,656 cells the two passes of ``repair_timing`` took the worst slack from -8.99 ns to -4.06 ns. The top figures are taken with the partition views below, and they needed three input delays on the reset ports that the top's functional constraints do not yet carry (the stage stops on four unconstrained reset-synchronizer inputs without them).

Partition views
---------------

``write_abstract_lef -bloat_occupied_layers`` writes ``asi_corr.lef`` from the placed partition: the outline, the signal pins, the TopMetal1 supply pins and obstructions on Metal1 to TopMetal1. ``write_timing_model`` writes ``asi_corr_slow.lib``, ``asi_corr_typ.lib`` and ``asi_corr_fast.lib``, each in a session with only that corner's Liberty loaded, because with several corners loaded every view gets the slow clock-to-output. The constraints for the views are the functional ones without ``set_driving_cell``, which ``write_timing_model`` would otherwise count into every arc. The views of the routed partition (``make corr-views``) are written the same way from its extracted layout, and the top is built on them from its floorplan on. The top's database keeps the abstract that its floorplan read, and the later stages cannot replace it. Run h3 was floorplanned on the placement views, whose obstructions end 1.1 um short of the routed partition's at its east edge, and sign-off failed the abstract against the views LEF for that reason. The placement views serve the partition's own early checks and trial runs of the top.

Top floorplan
-------------

The die is the partition outline mirrored into a 2x2 around a horizontal spine. The spine is as tall as a quarter-turned snapshot SRAM (702.83 um) with 24 um above and below, rounded up to whole rows, and the channel between west and east partitions is 40 um rounded down to the site grid.

.. list-table::
   :header-rows: 1

   * - Dimension
     - Derivation
     - Value (um)
   * - spine height
     - 702.83 + 2 x 24, rounded up to rows
     - 752.22
   * - channel width
     - 40 rounded down to sites
     - 39.84
   * - die width
     - 2 x 1,341.12 + 39.84 + 2 x 3.84
     - 2,729.76
   * - die height
     - 2 x 1,341.90 + 752.22 + 2 x 3.78
     - 3,443.58

.. list-table::
   :header-rows: 1

   * - Instance
     - Orientation
     - Lower-left (um)
     - Pins face
   * - ``u_corr_sw``
     - R0
     - (3.84, 3.78)
     -
   * - ``u_corr_se``
     - MY
     - (1,384.80, 3.78)
     -
   * - ``u_corr_nw``
     - MX
     - (3.84, 2,097.90)
     -
   * - ``u_corr_ne``
     - R180
     - (1,384.80, 2,097.90)
     -
   * - ``u_snapshot0.u_macro``
     - R90
     - (3.84, 1,370.38)
     - east
   * - ``u_snapshot1.u_macro``
     - R270
     - (260.81, 1,370.38)
     - west
   * - ``u_snapshot2.u_macro``
     - R90
     - (437.78, 1,370.38)
     - east
   * - ``u_snapshot3.u_macro``
     - R270
     - (694.75, 1,370.38)
     - west
   * - ``u_hyp_table.g_256x64.u_macro``
     - MX
     - (1,941.44, 1,369.68)
     - north
   * - ``u_pred_table.g_256x32.u_macro``
     - R0
     - (2,309.28, 1,955.12)
     - south

Each pair of snapshot SRAMs faces a 120 um column for the sample-domain logic and the output registers, and the pairs are 40 um apart. The snapshot block ends at x = 831.72 um. The tables lie flush with the east edge of the east partitions, 24 um inside the spine, with the sorter between them. The central pin groups of the west partitions lie east of the snapshot block's keep-out, and those of the east partitions west of the hypothesis table's keep-out (from x = 1,926.4 um), with the distances that ``make top-floorplan-check`` reports. Every SRAM has a keep-out of 30 um on its pin side and 15 um on its free sides, and each partition a 2 um ring.

The two channels between the west and east partitions are plain. The ports in the north channel, the H-tree's port buffer and feed, and the nets that cross a channel between neighbouring partitions are all that belongs there. A soft placement blockage over each channel keeps the top's own logic out during global placement. Because only global placement honours it, buffers that later stages insert on the ports and on nets across a channel (port buffers, repair buffers and hold buffers) may still be legalized into a channel. ``make top-floorplan-check`` fails if any cell in a channel is other than a buffer, inverter or delay cell, and lists what stands in each channel.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge and layer
     - Place
   * - ``sample_*``, ``sample_clk``, ``sample_rst_n``
     - west, Metal3
     - 2.1 um apart around the spine centre line
   * - ``peak_*``
     - east, Metal3
     - 2.1 um apart around the spine centre line
   * - ``ring_*``, ``core_clk``, ``core_rst_n``, ``ring_clk``, ``ring_rst_n``
     - north, Metal4
     - 0.96 um apart in the north channel
   * - ``scan_en``, ``test_mode``
     - south, Metal2 and Metal4 in turn
     - 0.48 um apart in the south channel
   * - ``scan_in[i]``, ``scan_out[i]``
     - west and east, Metal3 and Metal5 in turn
     - 0.84 um apart in the spine bands below

The ports of a partition's chains lie in the band of the spine beside that partition, and the top's own chains share the lower bands and the east upper band. The lower bands start 4 um above the bottom of the spine and the upper bands end 4 um below its top. The chains of each band are listed in ``flow/top/config.tcl``.

.. list-table::
   :header-rows: 1

   * - Band
     - Setting
     - Chains
     - Pins (y, um)
   * - west, lower
     - ``scan_ports_west_lower``
     - 0 to 7 (``u_corr_sw``), 35 (``sample_clk``)
     - 1,349.78 to 1,364.26
   * - west, upper
     - ``scan_ports_west_upper``
     - 24 to 31 (``u_corr_nw``)
     - 2,081.00 to 2,093.80
   * - east, lower
     - ``scan_ports_east_lower``
     - 8 to 15 (``u_corr_se``), 32 to 34 (``core_clk``)
     - 1,349.78 to 1,367.62
   * - east, upper
     - ``scan_ports_east_upper``
     - 16 to 23 (``u_corr_ne``), 36 (``ring_clk``)
     - 2,079.32 to 2,093.80

The scan ports were moved out of the south channel because the 64 partition scan nets, run up that channel to the central pins on the spine edge, overflowed global route at the top (run h1 in ``runs/backend.rst``).

The top routes signals up to TopMetal1, and TopMetal2 carries power only.

Top power grid
--------------

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
     - Width, spacing, pitch (um)
     - Connects to
   * - Metal1
     - rails on the spine and channel rows
     - 0.44
     - TopMetal1
   * - TopMetal1
     - vertical straps over the spine and channels, in pairs mirror-symmetric about the die centre with a gap on the centre line
     - 2.2, 3.0, 25.08
     - Metal1, TopMetal2, SRAM pins
   * - TopMetal2
     - horizontal straps over the whole die, to the die edge
     - 8.0, 5.0, 60.0
     - TopMetal1 of the top and of each partition
   * - Metal5
     - straps over the upright tables (macro grids)
     - 1.8, 2.0, 12.0
     - SRAM Metal4 pins, TopMetal1

The VDD and VSS straps of each TopMetal2 pair are 5.0 um apart, the space that the kit's recommended rule TM2.bR asks beside a TopMetal2 line wider than 5.0 um over a parallel run of more than 50 um; the own check ``tm2-wide-space`` holds the top's GDS to it (``doc/checks.rst``).

The partitions are joined by a macro grid that holds only ``add_pdn_connect`` from their TopMetal1 pins to TopMetal2. The turned snapshot SRAMs are reached from TopMetal1 with stacked vias, as in the partition. The supply pins of the die are 10 um pieces at both ends of every TopMetal2 strap on the west and east edges, 114 for each net (two on each of its 57 straps), so that the grid is fed at the strap ends only.

Checks
------

``tests/check_floorplan.py`` reads a level's DEF and its settings in ``flow/LEVEL/config.tcl`` and holds them to the targets below. ``make corr-floorplan-check`` runs it on the placed partition and then on the cases in ``tests/cases/floorplan_bad``, each of which must fail its group for the reason it names, while ``tests/cases/floorplan_base.def``, from which they differ in one place each, must pass. ``make top-floorplan-check`` runs it on the placed top.

.. list-table::
   :header-rows: 1

   * - Group
     - Target
   * - utilization
     - 56% within 3 points (partition only)
   * - keep-outs
     - every SRAM side that faces the core has a placement blockage on its pin side and its free sides, 40 um and 20 um in the partition and 30 um and 15 um at the top, or up to the next macro
   * - macros
     - orientation, pin side and edges as in the tables above, outline within 10% of square, channels at most 40 um
   * - pins
     - sides and groups as in the tables above, ``core_clk`` within 25 um of its place and the central group within 150 um of it. The partition's chain and ring pins lie on Metal4 within ``corner_pin_span`` of the north-east corner and outside the x range of the central group. At the top each ``scan_in[i]`` and ``scan_out[i]`` lies on the edge that its list names, inside the spine and in the half of it that the list names, and every scan port is in one list. These rules keep the chain, ring and scan nets out of the channels, which overflowed in run h1.
   * - layers
     - routing up to Metal5 in the partition and TopMetal1 at the top, no signal pin above that, supply pins only on TopMetal1 in the partition
   * - scan
     - the planned number of chains from ``scan_in[i]`` to ``scan_out[i]``, every scan flop on exactly one, none ending on a synchronizer's first stage

Pictures of both levels after placement are in ``runs/asi_corr_placed.png`` and ``runs/asi_top_placed.png`` (``make pictures``).
