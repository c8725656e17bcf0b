Trestle-ASI design plan
=======================

Trestle-ASI is the adjacent-satellite interference identifier of the carrier-monitor ASIC. It takes a snapshot of 2,048 complex 4-bit samples of the composite and correlates it against Doppler-compensated replicas of 32 carrier-ID spreading codes. Each correlation is one hypothesis (code, code phase, Doppler and drift). The best results are ranked by how closely their Doppler and drift match the ephemeris prediction of a candidate satellite, and the 16 best peaks of each table of 256 hypotheses are sent to the host.

The design is one top level, ``asi_top``, holding four copies of one hardened correlator partition, ``asi_corr``, in IHP SG13G2 at 140 MHz. Samples enter on the west edge and are written into one half of a ping-pong snapshot buffer while the other half is replayed, one sample per core cycle, to every lane of the array. A lane runs one hypothesis for a whole pass of 2,048 cycles. Lane results travel from partition to partition on a 48-bit result chain into the sorter, which keeps the ranked list. The host configures the design and loads the tables and codes over a register ring from the north edge, and the peak list leaves on the east edge.

Every format, port, register and reset rule that is seen from outside is given in the interface specification (Trestle-ASI interface). This plan gives the structure, the floorplan, the clock and power plans and the budgets derived from them. Figures marked as estimates rest on the first cell estimate or on the kit's Liberty and LEF views, and are replaced by measured figures as the runs come in.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned cells
     - Sign-off configuration
   * - top
     - ``asi_top``
     - one
     - 14,000 of its own
     - ``signoff/asi_top.toml``
   * - partition
     - ``asi_corr``
     - ``u_corr_sw``, ``u_corr_se``, ``u_corr_ne``, ``u_corr_nw``
     - 18,000 each
     - ``signoff/asi_corr.toml``

The partition has one size parameter, ``LANES`` (L), the number of lanes per partition. It was planned at 16, and the first synthesis fixed it within the accepted range of 12 to 18 as the value that brings the partition nearest its planned size: 12 (Figures from the first synthesis). The top passes no parameter override to the hardened block. Hypotheses per pass are 4L, 48 at L = 12, and a table of 256 hypotheses takes six passes.

The planned cells above are the specification's estimates. Corrected to the chosen L = 12, the plan's size is 28,000 cells per partition (27,975 synthesized, 8,701 of them flops) and 15,700 at the top (15,695 synthesized, 3,393 flops); the outlines, the utilization of 56% at RTL freeze and every later figure rest on these, not on the first estimates.

The four copies are numbered by their place on the result chain and the ring: partition 0 is ``u_corr_sw``, 1 is ``u_corr_se``, 2 is ``u_corr_ne`` and 3 is ``u_corr_nw``.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port edge
     - Period
     - Logic
   * - ``core_clk``
     - north
     - 7.142 ns (140 MHz)
     - replay, scheduler, broadcast and dispatch, sorter, peak stream, ring hub core side, every partition
   * - ``sample_clk``
     - west
     - 40 ns (25 MHz)
     - sample port, snapshot writer, snapshot write ports
   * - ``ring_clk``
     - north
     - 25 ns (40 MHz)
     - ring ports and the outer sides of the two ring FIFOs

The three clocks are asynchronous to one another. Setup uncertainty is 210 ps and hold uncertainty 50 ps on every clock in every mode. Timing is signed off at slow (1.08 V, 125 C) and fast (1.32 V, -40 C) with 5% OCV on cells and nets. The SRAMs have a fast view only at 1.32 V, -55 C, which is used with the cells' fast corner, and figures at that corner are marked as such.

There are two modes. In ``func`` the clocks run at the periods above. In ``shift`` every clock runs at 40 ns (25 MHz), ``scan_en`` and ``test_mode`` are 1, every clock gate is open and every reset follows its pin. Each partition has 8 scan chains and the top has 5 of its own (three in ``core_clk``, one in each of the other clocks).

Each domain has its own active-low reset (``core_rst_n``, ``sample_rst_n``, ``ring_rst_n``). The partitions take the top's synchronized core reset on ``rst_n``. The core registers of both levels take the core reset's assertion through two-stage synchronizers, so they enter the reset at a ``core_clk`` edge, and each single-port SRAM's enable is its request ANDed with that reset in one gate, so it falls in the asserting cycle while the registers' clear may still be moving the other pins; the tables and code SRAMs, whose contents a core reset keeps, therefore see no access with moving pins. What a reset of one domain alone clears, what the other domains see and when the first transfer is accepted after release are given in the interface specification, section Resets. The minimum reset length is derived under `Reset length`_.

Data flow
---------

Snapshot and replay
~~~~~~~~~~~~~~~~~~~

The snapshot writer fills half 0, then half 1, each with one snapshot of 512 sample words from the sample port. A half is two two-port SRAMs of 256 words, written on port A in ``sample_clk`` and read on port B in ``core_clk``. The half-full and half-freed flags cross between the domains through three-stage synchronizers. When a half is full, the replay starts a table on it and reads its words back, one sample per core cycle, for every pass of the table. The half is freed when the last pass of its table has read it.

Broadcast and dispatch
~~~~~~~~~~~~~~~~~~~~~~

The sample broadcast and the hypothesis dispatch must reach all 4L lanes in the same cycle, at most six cycles after the SRAM read. Both follow the same stations in every branch:

.. list-table::
   :header-rows: 1

   * - Station
     - Sample broadcast
     - Dispatch
   * - 0
     - snapshot SRAM read
     - hypothesis table read
   * - 1
     - register at the SRAM output pins
     - register at the SRAM output pins
   * - 2
     - broadcast source at the die centre
     - dispatch source at the die centre
   * - 3
     - partition input register
     - partition input register
   * - 4
     - lane-group register
     - lane-group register
   * - 5
     - lane
     - lane shadow register

A lane receives its sample five cycles after the SRAM read, one less than the six allowed. The spare cycle may be used only in every branch at once. Station 3 sits at the partition's central pin group and station 4 at the centre of the lane array, so every branch has the same length from the die centre.

During each pass the scheduler reads the 4L rows of the next pass from the hypothesis table and sends one dispatch word per cycle to the partition that serves the row, which loads the shadow hypothesis of the addressed lane. The code fetcher of that partition reads the first two code words of the shadow hypothesis into the lane's shadow pair. At ``smp_first`` every lane moves its shadow hypothesis and shadow code pair into its active registers in the same cycle, so passes run back to back with no gap. The scheduler uses the table cycles that dispatch and the ring leave free for the mismatch sweep, which rewrites the mismatch of every row from its satellite's prediction.

Passes and tables
~~~~~~~~~~~~~~~~~

Partition p serves rows 64p to 64p+63 and keeps the non-coherent sum of row r in row r mod 64 of its store. With L lanes a table takes P = ceil(64 / L) passes over one snapshot, and lanes whose row would lie beyond the partition's 64 are idle in the last pass.

.. list-table::
   :header-rows: 1

   * - L
     - 12
     - 13 to 15
     - 16 to 18
   * - Passes per table P
     - 6
     - 5
     - 4
   * - Lanes in the array, 4L
     - 48
     - 52 to 60
     - 64 to 72
   * - Table length (core cycles)
     - 12,288
     - 10,240
     - 8,192

Lanes and results
~~~~~~~~~~~~~~~~~

A lane mixes each sample with a drift-tracking NCO, wipes off the code at two samples per chip on two taps half a chip apart, and accumulates coherently over segments of 256 samples whose magnitudes are summed over the pass. At the end of a pass each active lane updates its row of the store, which keeps the non-coherent sum over a dwell of 1 to 8 snapshots set by the ring, and then sends a 48-bit result. Each partition forwards the results arriving on ``res_in`` ahead of its own, without back-pressure, so the sorter receives at most one result per cycle. All results of a pass reach the sorter within 256 cycles of its last sample.

The sorter keeps a working list of the 16 best ranked results. When all 256 results of a table have arrived, the list is copied into the 16-entry output buffer, the working list is cleared and the peak stream sends the copy. The last pass of a table is dispatched only while the output buffer holds no unsent list. The list of the table before is complete long before that pass, so a table's list always finds the buffer free when it completes. With the host stalled for longer than a table, the replay holds before the last pass, and no result of a later table can reach the working list.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Level
     - Size (um)
     - Contents
     - Clocks
   * - snapshot 0 to 3
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - top
     - 702.83 x 136.97
     - half 0 in 0 and 1, half 1 in 2 and 3
     - A ``sample_clk``, B ``core_clk``
   * - hypothesis table
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - top
     - 784.48 x 118.78
     - 256 hypothesis rows
     - ``core_clk``
   * - prediction table
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - top
     - 416.64 x 118.78
     - predicted Doppler and drift per satellite
     - ``core_clk``
   * - code 0 and code 1
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - partition
     - 784.48 x 118.78
     - 32 codes of 1,024 chips, even 64-chip words in code 0 and odd words in code 1
     - ``core_clk``
   * - non-coherent store
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - partition
     - 784.48 x 64.36
     - sums and dwell count of the partition's 64 rows
     - ``core_clk``

Every SRAM is behind a wrapper that ties ``*_DLY`` to 1, the BIST inputs inactive and bit masks that are not used high. Clock gates (``sg13g2_slgcp_1``, test enable on ``scan_en``) and synchronizers are also wrapped. Every macro has slow, typical and fast Liberty views. Sizes are from the LEF views, width by height in the unrotated orientation, with all signal pins along one long edge.

Floorplan
---------

The die is a mirrored 2x2 of partitions around a horizontal spine that runs from the west edge to the east edge and carries the top's logic and SRAMs. A plain vertical channel at the die centre line separates the west and east partitions. All dimensions in this section are estimates until the first synthesis gives the cell counts.

Partition outline
~~~~~~~~~~~~~~~~~

The outline is sized for the specification's utilization of 56% (cells and macros over the core) with the planned 18,000 cells. A register count of the lane (active and shadow hypotheses about 120 bits, active and shadow code pairs 256, NCO 40, mixer and wipe-off 24, coherent sums 64, segment sums 38, pass results about 80) gives about 600 flops per lane, or about 10,000 for the partition at L = 16 with its fetcher, store control, chain and ring nodes. The first estimate keeps the planned 18,000 cells and takes half of them, 9,000, as scan flops.

.. list-table::
   :header-rows: 1

   * - Item
     - Count
     - Unit area (um\ :sup:`2`)
     - Area (um\ :sup:`2`)
   * - scan flop (``sg13g2_sdfrbpq_1``)
     - 9,000
     - 63.50
     - 571,536
   * - logic cell, average of six sites (0.48 x 3.78 um each)
     - 9,000
     - 10.89
     - 97,978
   * - code SRAM, 784.48 x 118.78
     - 2
     - 93,181
     - 186,361
   * - non-coherent store, 784.48 x 64.36
     - 1
     - 50,489
     - 50,489
   * - cells and macros
     -
     -
     - 906,364
   * - core at 56%
     -
     -
     - 1,618,507

The square root gives an edge of 1,272 um, which is rounded up to 337 rows for an outline of 1,274 um by 1,274 um (1,273.92 by 1,273.86 um on the site and row grid, 55.9%). The keep-outs around the macros (40 um on the pin side, 20 um on the free sides and none along the core edge) take another 102,576 um\ :sup:`2`, so the standard cells see a density of 52.2% in the area left to them. Each 1,000 cells more at the same mix add about 37,200 um\ :sup:`2` of cells and 26 um to the edge. The outline is derived again from the measured count (see `Figures from the first synthesis`_).

The register count also shows the main size risk. With about 1,000 logic cells per lane as well, the partition would come to about 28,000 cells at L = 16 (1,395 um edge at 56%). The lane count rule then selects a smaller L at the first synthesis, down to 12. The sign-off limits carry a planned size of 36,000 cells per partition and 28,000 for the top, twice the planned 18,000 and 14,000, and the size check allows a synthesized netlist of 1.5 times that.

In the frame of ``u_corr_sw`` (R0), north is the spine edge and east the channel edge. No 784 um SRAM fits two to an edge, so the three macros form an L along the outer edges with their pins facing the lanes:

.. list-table::
   :header-rows: 1

   * - Macro
     - Place in the R0 frame
     - Pins face
   * - code 0
     - along the south edge from the south-west corner, x 0 to 784, y 0 to 119
     - north
   * - code 1
     - rotated along the west edge above code 0 and its keep-out, x 0 to 119, y 159 to 943
     - east
   * - non-coherent store
     - rotated along the channel edge from the south-east corner, x 1,210 to 1,274, y 0 to 784
     - west

The lanes fill a 4x4 array inside the L with the broadcast fan-out registers at its centre. The supply pins of a rotated SRAM run parallel to Metal5, so they are reached from TopMetal1 with stacked vias.

Pin groups
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Pins
     - Edge and place (R0 frame)
   * - central
     - ``core_clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``, ``smp_*``, ``hyp_*``
     - 109
     - spine edge, centred 350 um from the channel edge (x = 924)
   * - chain and ring
     - ``res_in_*``, ``res_out_*``, ``ring_in_*``, ``ring_out_*``
     - 116
     - spine edge, east of the central group, ending 20 um from the channel corner

The central group is centred 350 um from the channel edge, which puts it 370 um either side of the die centre in every placement. At four Metal4 tracks (1.92 um) per pin it spans about 210 um, from 245 to 455 um from the channel edge. The west copies then keep about 110 um from the snapshot SRAM block, and the east copies about 35 um from the hypothesis table, before the table's keep-out. The top floorplan must keep the table's keep-out clear of the group's pins, or the group is packed at two tracks per pin (about 105 um). The chain and ring group spans about 167 um on Metal4 at three tracks (1.44 um) per pin, between the central group and the channel corner. It was first planned on the channel edge, but at the top the hops then ran along the 40 um channels and overflowed global route (run h1), so it moved to the spine edge, where every hop crosses the mouth of a channel or the spine. Every pin position is the same in all four copies, and the mirrored placements bring the chain and ring pins of all four partitions together around the die centre.

Spine, die and channels
~~~~~~~~~~~~~~~~~~~~~~~

The four snapshot SRAMs are rotated into two facing pairs at the west end of the spine, with the sample-domain logic and the output registers in the column between each pair. The hypothesis and prediction tables lie at the east end, pins facing the sorter between them. The centre of the spine holds no SRAM and is left for the scheduler, the broadcast and dispatch sources, the ring hub, the H-tree root and the chain crossing.

.. list-table::
   :header-rows: 1

   * - Dimension
     - Derivation
     - Value (um)
   * - spine height
     - rotated snapshot SRAM 702.83, halos of 10 above and below, about 13.6 on each side for the top's cells and the partitions' pin access
     - 750
   * - channel width
     - below
     - 40
   * - clearance to the die edge
     - on every side
     - 20
   * - die width
     - 2 x 1,273.92 + 40 + 2 x 20
     - 2,628
   * - die height
     - 2 x 1,273.86 + 750 + 2 x 20
     - 3,338
   * - snapshot block, from the west die edge
     - 20 + four macros of 136.97 + two register columns of 60 + halos
     - about 730
   * - hypothesis table, from the east die edge
     - 20 + 784.48 + halo 10
     - about 815

The die is 8.77 mm\ :sup:`2`. Its centre, where the H-tree root sits, is at (1,314, 1,669).

.. list-table::
   :header-rows: 1

   * - Instance
     - Orientation
     - Lower-left corner (um)
   * - ``u_corr_sw``
     - R0
     - (20, 20)
   * - ``u_corr_se``
     - MY
     - (1,333.92, 20)
   * - ``u_corr_nw``
     - MX
     - (20, 2,043.86)
   * - ``u_corr_ne``
     - R180
     - (1,333.92, 2,043.86)

The chain and the ring follow one order: ``u_corr_sw`` to ``u_corr_se`` across the south channel, to ``u_corr_ne`` straight across the spine at the centre, to ``u_corr_nw`` across the north channel, and into the top at the centre. The north channel carries the core clock feed on TopMetal1 (3.28 um wide at double spacing) and about 21 ring, clock and reset signals from the north edge. The south channel carries ``scan_en`` and ``test_mode`` from the south edge. The scan data ports lie at the west and east ends of the spine, each partition's chains in the spine band beside it, because the 74 scan data signals did not fit the south channel beside the chain hops in run h1. Signals that cross a channel use the horizontal layers and cost no width.

Clock plan
----------

The core clock reaches the partitions through a scripted H-tree. The feed runs down the north channel on TopMetal1 to the root at the die centre. A trunk on Metal5 runs along the spine centre line to the two stub positions 370 um either side of the root, and stubs on TopMetal1 run north and south from there to the ``core_clk`` pin on each partition's spine edge. The four branches are equal by construction and use double width and double spacing.

.. list-table::
   :header-rows: 1

   * - Segment
     - Layer
     - From
     - To
     - Length (um)
   * - feed
     - TopMetal1
     - ``core_clk`` at the north edge, x = 1,314
     - root at the die centre
     - 1,669
   * - trunk, each side
     - Metal5
     - root
     - x = 944 or 1,684 on the spine centre line
     - 370
   * - stub, each of four
     - TopMetal1
     - trunk end
     - partition ``core_clk`` pin, half the spine height away
     - 375
   * - branch
     -
     - root
     - one tap
     - 745
   * - whole tree
     -
     -
     -
     - 3,909

The lengths follow from the estimated outline and move with it. At double width, TopMetal1 has 0.0064 ohm/um and Metal5 0.26 ohm/um, and both stay below 0.12 fF/um by the technology LEF. A branch therefore has about 98 ohm and 78 fF, an Elmore delay of about 6 ps, so branch delay is set by the buffers and the branches match as long as their buffers do.

.. list-table::
   :header-rows: 1

   * - Insertion at slow (estimate)
     - ns
   * - port buffer, feed and repeater
     - 0.4
   * - root buffer and branch
     - 0.3
   * - partition tree from ``core_clk``: about 10,000 sinks at fan-out 8 or less, five buffer levels and a clock gate
     - 1.6
   * - total, against the 5.1 ns limit
     - 2.3

The skew target of 0.6 ns over every sink of ``core_clk`` in both levels is split into 0.15 ns of tap spread, 0.30 ns of skew inside a partition and 0.15 ns between the top's own tree and the partitions' registers. The partition's SRAM clock pins stand inside its 0.30 ns and the top's inside the top's 0.15 ns, so each SRAM is balanced with the registers of its own level. The top's registers hang from the root on a tree built by CTS and balanced to the H-tree latency plus the partitions' insertion delay from their timing views. Taps must arrive within 150 ps of each other, and insertion must not exceed 5.1 ns.

Power plan
----------

A partition has Metal1 rails joined straight to TopMetal1 straps, which are its supply pins, Metal5 straps over the rails, joined to both through the rails' stacks, and Metal5 straps over the unrotated code 0, where they cross its Metal4 supply pins. The top adds its own rails and straps in the spine and TopMetal2 straps over the whole die, which drop onto the partitions' TopMetal1. TopMetal2 carries power only and is fed at the ends of its straps on the west and east edges.

The static drop limit of 3% per rail is shared as 1.0% at the top and 2.0% inside a partition, because the two drops add. For the top straps, a uniform current I drawn from straps of one net that cover a share f of the die height and are fed from both ends drops at most I x R x W / (8 x f x H) at the die centre, with R the TopMetal2 sheet resistance of 0.0145 ohm/sq, W the die width along the straps and H the die height. The die is estimated at about 245 mW (55 mW per partition and 25 mW at the top, mostly clock pins), taken as 0.25 A. With f = 0.1 the drop is 3.6 mV, 0.3% of 1.2 V and a third of the top's share. The workload's power run replaces the estimate.

Budgets
-------

SRAM read
~~~~~~~~~

Access times at slow are from the Liberty views, at 0.2 ns clock slew and 10 fF load, and at the largest table entries (0.6 ns slew, 64 fF). The register at the output pins is a scan flop with a setup of 0.34 ns, and about 0.02 ns is allowed for 100 um of wire.

.. list-table::
   :header-rows: 1

   * - At slow (ns)
     - Two-port 256x32
     - One-port 256x64 and 64x64
     - One-port 256x32
   * - access, design point
     - 5.35
     - 5.24
     - 5.22
   * - access, table maximum
     - 5.57
     - 5.46
     - 5.44
   * - margin at the design point
     - 0.96
     - 1.07
     - 1.09
   * - margin at the table maximum
     - 0.73
     - 0.83
     - 0.86

A margin is the 7.142 ns period less 0.21 ns of uncertainty, the access time with 5% OCV, the setup and the wire. It must also hold the local skew between the SRAM clock pin and its output register, so every output pin drives a register within about 100 um with no logic between, and the SRAM clock pin is fed from the net above the leaf buffer of its output registers, so that launch and capture share all but one buffer of the clock path. A two-cycle read, proved by an assertion, is the fallback for the snapshot SRAMs.

SRAM input hold
~~~~~~~~~~~~~~~

The SRAM input pins have long hold times and negative setup times. At slow, with 0.2 ns clock slew and 0.03 ns data slew:

.. list-table::
   :header-rows: 1

   * - Hold at slow (ns)
     - One-port 256x64 and 64x64
     - One-port 256x32
     - Two-port 256x32
   * - data and bit mask
     - 1.09
     - 0.94
     - 1.07
   * - address
     - 1.01
     - 1.01
     - 1.01
   * - enables
     - 0.53 to 0.57
     - 0.53 to 0.57
     - 0.53 to 0.57

The delay to add is the hold plus 0.05 ns of uncertainty, 0.10 ns of local skew and 0.05 ns of OCV on the local clock (both estimates), less the 0.37 ns clock-to-output of the launching scan flop with early derate. That gives 0.92 ns on data and bit mask, 0.84 ns on address and 0.40 ns on the enables. One ``sg13g2_dlygate4sd3_1`` and one ``sg13g2_dlygate4sd2_1`` give 0.98 ns at slow with early derate, and 0.46 ns at fast against about 0.4 ns needed there with the SRAMs at -55 C. One ``sg13g2_dlygate4sd3_1`` serves an enable. Setup at the SRAM pins is -0.6 to -0.9 ns on data and address, so the delay costs nothing there. This delay is counted as hold buffering. The skew target leaves no room to clock the SRAMs early instead.

Neighbour hops
~~~~~~~~~~~~~~

A result or ring hop is launched in one partition and captured in the next, from different H-tree branches. Up to 3 ns of clock path on each side is taken as not shared (branch and partition tree, within the insertion limit, against about 1.9 ns in the insertion estimate), so 5% OCV costs 0.30 ns of hold at slow and about 0.15 ns at fast, where the cells are about twice as fast.

.. list-table::
   :header-rows: 1

   * - Hold on one hop (ns)
     - Slow
     - Fast
   * - OCV on the unshared clock paths
     - 0.30
     - 0.15
   * - hold uncertainty
     - 0.05
     - 0.05
   * - tap spread
     - 0.15
     - 0.15
   * - clock offset between the ``res_out`` and ``res_in`` registers inside a partition
     - 0.05
     - 0.05
   * - hold of the capturing scan flop
     - -0.20
     - -0.08
   * - data must arrive after the launch edge by
     - 0.35
     - 0.32
   * - clock to output of the launching scan flop, early
     - 0.37
     - 0.17
   * - delay to add
     - none, 0.02 slack
     - 0.15 or more

The fast corner decides. The offset term requires the partition's clock tree to keep its chain and ring port registers within 50 ps of each other, which they allow because they sit together at the spine corner. The partition port budgets (Port budgets and timing exceptions, section Result chain and ring) put at least this delay inside the partition, at every ``res_in_*`` and ``ring_in_*`` input, so the budget is identical in all four placements. A single ``sg13g2_dlygate4sd3_1`` per input already gives 0.29 ns at fast, for 0.14 ns of hold slack, and 0.66 to 0.69 ns at slow. The longest hop crosses the spine (about 750 um, buffered) and needs about 1.9 ns of the 6.93 ns available for setup. Paths between the top's registers and a partition have the same terms, because the top's own tree also leaves the root on a branch of its own.

Hold buffer share
~~~~~~~~~~~~~~~~~

Hold buffers must stay under 10% of the cell area at each level.

.. list-table::
   :header-rows: 1

   * - Estimate (um\ :sup:`2`)
     - Partition
     - Top
   * - SRAM data and address pins, 30.85 each
     - 192 pins, 5,922
     - 306 pins, 9,439
   * - SRAM enable pins, 16.33 each
     - 9 pins, 147
     - 22 pins, 359
   * - neighbour hop inputs, 16.33 each
     - 58 pins, 947
     -
   * - other short paths, 1% of cell area
     - 6,695
     - 3,103
   * - total
     - 13,711
     - 12,901
   * - cell area
     - 669,514
     - 310,262 (14,000 cells, about 3,000 flops)
   * - share
     - 2.0%
     - 4.2%

Pins tied to a constant (unused bit masks, the zero bits of a store row) need no delay and are not counted.

Scan flops
~~~~~~~~~~

A scan flop (``sg13g2_sdfrbpq_1``, 63.50 um\ :sup:`2`) is 30% larger than the plain one (``sg13g2_dfrbpq_1``, 48.99 um\ :sup:`2`). At slow its setup is 0.12 ns longer and its clock to output 0.04 ns longer, so every register path loses about 0.16 ns. For 9,000 flops in a partition the difference is 131,000 um\ :sup:`2` of cells, about 233,000 um\ :sup:`2` of outline at 56%. Timing at placement includes the scan flops.

Reset length
~~~~~~~~~~~~

A reset clears its own domain at once, or for ``core_rst_n`` at the third ``core_clk`` edge at the latest, and every other domain that it clears sees it through a two-stage synchronizer as a synchronous clear. It must stay low until that clear has acted and has also removed any stale pointer or flag still passing through the three-stage synchronizers of that domain. Counted in periods of the slowest clock that the reset clears, one after another, which also bounds the case where the steps overlap:

.. list-table::
   :header-rows: 1

   * - Step
     - Periods
   * - the assertion reaches the first synchronizer stage
     - 1
   * - two stages of the reset synchronizer, after which the clear acts
     - 2
   * - a stale value leaves the three-stage pointer or flag synchronizer, with one period for its own sampling
     - 4
   * - the clear acts once more on the last stale value
     - 1
   * - total
     - 8

``core_rst_n`` clears the sample side, whose period of 40 ns is the slowest, so it needs 320 ns, and the ring side (200 ns). Besides their own domain, ``sample_rst_n`` and ``ring_rst_n`` clear only the core side (57 ns). The specification sets one minimum of 320 ns for every reset, which covers all three. The 16 ``ring_clk`` cycles of idle time after a ring or core reset cover the two-stage release of the ring domain and the three-stage pointer crossing into the core with room to spare.

Throughput
----------

A pass is 2,048 core cycles (14.63 us), and passes run back to back while snapshots and the peak stream keep up. The bench measures the mean core cycles between pass starts over at least four passes, which must not exceed 2,048.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - table at L = 16 to 18 (4 passes)
     - 8,192 cycles, 58.51 us
   * - table at L = 12 (6 passes)
     - 12,288 cycles, 87.76 us
   * - snapshot fill, 512 words at 25 MHz
     - 20.48 us (2,868 core cycles)
   * - dispatch per pass
     - 4L words, one per cycle
   * - mismatch sweep
     - 512 table cycles, about 1,980 free in every pass
   * - results per pass
     - 4L, all at the sorter within 256 cycles
   * - peak list per table
     - 16 words

The writer fills one half while the table on the other half runs, so it has at least one table time (58.51 us at the shortest) for a fill of 20.48 us. It keeps up with a margin of 2.86 at every accepted lane count, provided the host delivers a snapshot per table. The list of one table is sent within 16 cycles when the host is ready, long before the next table needs the output buffer empty.

Verification
------------

A Python reference model gives the expected peak lists for the cases that the project writes. One self-checking testbench drives the top, and the partition's sign-off configuration tests its copies where they stand. The planned runs:

.. list-table::
   :header-rows: 1

   * - Run
     - What it does
   * - ``workload``
     - tables back to back with the peak stream drained, printing ``FIGURE pass_cycles``, and the activity for power
   * - ``stall``
     - ``peak_tready`` held low for longer than a whole table
   * - ``phase63``
     - code phases on the last chip of a code word, four lanes of one partition on one code, passes back to back
   * - ``predchange``
     - a prediction row rewritten in the middle of a table
   * - ``rewrite``
     - hypothesis rows rewritten while the array runs
   * - ``reset_core``
     - core reset alone, in mid-traffic and in the middle of a peak list
   * - ``reset_sample``
     - sample reset alone in every cycle of the snapshot handshake
   * - ``reset_ring``
     - ring reset alone in the middle of a packet, then a packet in the first allowed cycle
   * - ``reset_min``
     - every reset at 320 ns, alone and together, from a random start state
   * - ``reset_sram``
     - core resets at offsets across a ``core_clk`` period while ring writes, the sweep and a pass use the tables and code SRAMs, then every row and code word read back
   * - ``run_stop``
     - ``CONTROL.run`` cleared in the last pass of a table after the next table's first pass was dispatched, then set again
   * - ``tlast``
     - early, late and missing ``sample_tlast``
   * - ``tables``
     - many tables, every row of the deal across partitions and passes
   * - ``longdwell``
     - dwell of 8 snapshots with strong signals

Sign-off is the installed ``signoff`` command, configured for each level in ``signoff/``. CI runs its lock, design and bench groups, its early checks on every level, and the flow through global placement of the partition. The project's own scripts cover a scan shift simulation through every chain, a four-state reset simulation (Icarus) in which no control output is unknown after reset, flat timing across both levels at both corners with extracted parasitics, the tap arrivals, skew and insertion over both levels, the hold buffer share, and a check of the placed design against the floorplan and scan targets.

Figures from the first synthesis
--------------------------------

The first synthesis of the complete partition, at L = 16, gave 44,656 cells, and a leaner revision of the same RTL 32,006 at 16 lanes and 24,868 at 12. Every accepted lane count lies above the planned 18,000, so the rule selects L = 12, the lowest accepted, with six passes per table. The count grew to 27,975 once the wide selections were left to synthesis and the lanes were pipelined for placement (runs p2 to p5 of the run record). The flops are the larger share of the growth over the plan: 593 per lane, 256 of them for the active and shadow code-word pairs that the plan's review added.

.. list-table::
   :header-rows: 1

   * - Figure
     - Planned
     - Measured
   * - partition cells at L = 16
     - 18,000
     - 44,656 (first RTL), 32,006 (leaner RTL)
   * - partition cells at L = 12
     -
     - 27,975, of which 8,701 flops (run s5)
   * - top cells
     - 14,000
     - 15,739 at RTL freeze, 15,695 after the reset-level outputs (run h5), of which 3,393 flops
   * - chosen L and passes per table
     - 16 and 4
     - 12 and 6
   * - partition outline
     - 1,274 um square
     - core 1,297.44 by 1,300.32 um (the floorplan document gives its derivation)

RTL freeze
----------

The RTL is frozen as it stands at commit 4e7e674, the last commit that changed ``rtl/``. The clock trees, routing and sign-off runs of both levels (runs b6 and h2, and later b7 and h3) were made on it and called for no RTL change. The one path that the partition misses by 0.004 ns in b7 is a placement and repair matter (``runs/backend.rst``). After the freeze an RTL change needs a reason from a report, a review or a failing test, and it is recorded with that reason.

At 56% partition utilization (cells with scan flops and SRAMs over the core) the frozen RTL gives these outlines:

.. list-table::
   :header-rows: 1

   * - Outline
     - Size (um)
     - Area (um\ :sup:`2`)
   * - partition core
     - 1,333.44 x 1,334.34
     - 1,779,262
   * - partition (die of ``asi_corr``)
     - 1,341.12 x 1,341.90
     - 1,799,649
   * - die of ``asi_top``
     - 2,729.76 x 3,443.58
     - 9,400,147
