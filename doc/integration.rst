Trestle-ASI integration notes
=============================

``asi_top`` is the whole identifier on one die in IHP SG13G2: four mirrored copies of the hardened partition ``asi_corr`` around a horizontal spine that holds the snapshot SRAMs, the hypothesis and prediction tables, the sorter and the ring hub. The core clock runs at 140 MHz. The die is integrated as a hard block from the views of ``make handoff``, and the partition's views are handed over with it because the top's views and sign-off rest on them.

Every figure below is in a table that names its run. The tables of port budgets, clocks and sign-off status come from the clean run k5 of release 1.2 (``runs/clean_run.rst``), and a flat figure (both levels together) reads the sign-off command's netlists and parasitics of both levels of k5. The IR-drop figures and the tables of outline and pins still name the runs of release 1.0 (b7, h3, b8 and h6), whose outlines, pins and grids k5 shares. A newer run replaces the tables and nothing else.

Outline and placement
---------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Run
   * - die of ``asi_top`` (LEF ``SIZE``)
     - 2,729.76 x 3,443.58 um
     - h3
   * - outline of ``asi_corr`` (LEF ``SIZE``)
     - 1,341.12 x 1,341.90 um
     - b7
   * - core of ``asi_corr``
     - 1,333.44 x 1,334.34 um
     - b7
   * - channel between west and east copies
     - 39.84 um
     - h3
   * - spine height
     - 752.22 um
     - h3

The copies are mirror images of ``u_corr_sw``, so every pin lies at the same distance from the die centre in all four. The partition's north edge, which holds all its signal pins, faces the spine in every copy.

.. list-table::
   :header-rows: 1

   * - Instance
     - Orientation
     - Lower-left (um)
     - Upper-right (um)
   * - ``u_corr_sw``
     - R0
     - (3.84, 3.78)
     - (1,344.96, 1,345.68)
   * - ``u_corr_se``
     - MY
     - (1,384.80, 3.78)
     - (2,725.92, 1,345.68)
   * - ``u_corr_ne``
     - R180
     - (1,384.80, 2,097.90)
     - (2,725.92, 3,439.80)
   * - ``u_corr_nw``
     - MX
     - (3.84, 2,097.90)
     - (1,344.96, 3,439.80)

These are the placements of run h3, as ``make floorplan-final`` reports them.

Pins
----

The partition's pins, in the frame of ``u_corr_sw`` (R0), as the hand-off LEF of run b7 has them:

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Pins
     - Edge and layer
     - Place
   * - central
     - ``core_clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``, ``smp_*``, ``hyp_*``
     - 109
     - north, Metal4
     - 1.92 um apart, centred on ``core_clk`` at x = 991.20 um
   * - chain and ring
     - ``res_in_*``, ``res_out_*``, ``ring_in_*``, ``ring_out_*``
     - 116
     - north, Metal4
     - 1.44 um apart, 21.60 to 187.20 um west of the north-east corner
   * - supply
     - ``VDD``, ``VSS``
     - see Power
     - TopMetal1
     - the vertical straps over the whole core

In the die the chain and ring groups of the four copies meet where the channels open onto the spine, so each hop crosses a channel mouth or the spine. ``res_in_*`` of ``u_corr_sw`` is tied inactive at the top, ``res_out_*`` of ``u_corr_nw`` drives the sorter, and the ring hub drives ``ring_in_*`` of ``u_corr_sw``.

The die's pins, as placed in run h3:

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
     - 0.84 um apart in the spine band beside the chain's partition (see Scan)
   * - ``VDD``, ``VSS``
     - west and east, TopMetal2
     - 10 um at both ends of each TopMetal2 strap (see Power)

Signals are routed up to Metal5 in the partition and up to TopMetal1 at the top. TopMetal2 carries power only.

Power
-----

Both levels have one supply pair, ``VDD`` and ``VSS``, at 1.2 V nominal. The partition's supply pins are its TopMetal1 straps, and the top joins them to its TopMetal2 straps by vias alone.

.. list-table::
   :header-rows: 1

   * - Level
     - Layer
     - Shapes
     - Width, spacing, pitch (um)
   * - ``asi_corr``
     - Metal1
     - rails on every row, joined straight to TopMetal1
     - 0.44
   * - ``asi_corr``
     - TopMetal1
     - vertical straps over the whole core, the supply pins
     - 2.2, 3.0, 25.08 for each pair
   * - ``asi_corr``
     - Metal5
     - horizontal straps over the standard cells, each over a rail of its own net
     - 0.9, 2.88, 60.48 for each pair
   * - ``asi_corr``
     - Metal5
     - horizontal straps over ``u_code0``
     - 1.8, 2.0, 12.0
   * - ``asi_top``
     - TopMetal1
     - vertical straps over the spine and channels
     - 2.2, 3.0, 25.08
   * - ``asi_top``
     - TopMetal2
     - horizontal straps over the whole die, to its west and east edges
     - 8.0, 5.0, 60.0
   * - ``asi_top``
     - Metal5
     - straps over the upright tables
     - 1.8, 2.0, 12.0

The grid is fed at the strap ends only, through the 10 um pin pieces at both ends of every TopMetal2 strap on the west and east edges. The package must supply both edges. A feed on one edge alone was not analysed.

The static IR-drop limit of 3% per rail is shared between the levels, because their drops add.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``asi_top``
     - ``asi_corr``
   * - supply pin shapes for each net
     - 114, on 57 TopMetal2 straps (h3)
     - 54 TopMetal1 straps (b7)
   * - share of the 3% static drop
     - 1.0%
     - 2.0%
   * - static drop, workload activity
     - 0.137% (1.64 mV), estimate (h6)
     - 0.072% (0.86 mV) (b8)

The top's figure counts each partition's current as its Liberty view states it, so it is an estimate. Both come from the signoff command's IR-drop runs on those layouts.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port and edge
     - Period, ``func``
     - Period, ``shift``
     - Logic
   * - ``core_clk``
     - ``core_clk``, north
     - 7.142 ns
     - 40 ns
     - replay, scheduler, dispatch, sorter, peak stream, ring hub core side, every partition (its ``core_clk`` pin)
   * - ``sample_clk``
     - ``sample_clk``, west
     - 40 ns
     - 40 ns
     - sample port, snapshot writer
   * - ``ring_clk``
     - ``ring_clk``, north
     - 25 ns
     - 40 ns
     - ring ports, outer sides of the ring FIFOs

The three clocks are asynchronous to one another. Every clock carries 0.21 ns of setup and 0.05 ns of hold uncertainty in both modes. ``core_clk`` reaches each partition through an H-tree to one tap beside its ``core_clk`` pin, and each partition has its own tree from that pin. The top's own core registers are balanced to the partitions' registers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
     - Limit
     - Run
   * - arrival at the four partition taps, flat (mean of early and late arrival)
     - 0.775 to 0.793 ns
     - 0.327 to 0.331 ns
     -
     - k5
   * - spread of the tap arrivals (late arrivals, top alone)
     - 19 ps
     - 5 ps
     - 150 ps
     - k5
   * - mean arrival at the top's own core registers (top alone)
     - 3.632 ns
     - 1.523 ns
     -
     - k5
   * - top's own registers, flat (mean of early and late arrival)
     - 3.52 to 3.76 ns
     - 1.48 to 1.60 ns
     -
     - k5
   * - partition registers, flat (mean of early and late arrival)
     - 3.49 to 3.86 ns
     - 1.45 to 1.63 ns
     -
     - k5
   * - SRAM clock pins, flat, partition and top
     - 3.62 to 3.77 ns, 3.64 to 3.67 ns
     - 1.54 to 1.60 ns, 1.52 to 1.56 ns
     -
     - k5
   * - insertion, ``core_clk`` port to the latest sink, flat
     - 3.86 ns
     - 1.63 ns
     - 5.1 ns
     - k5
   * - skew over every ``core_clk`` sink (37,941 register and 18 SRAM clock pins), flat
     - 0.375 ns
     - 0.181 ns
     - 0.6 ns
     - k5

The SRAM clock pins hang from the register tree beside their output registers, so an SRAM that takes its inputs from the partition's ports sees them with the registers' clock. Release 1.0 clocked the SRAMs early, up to 2.3 ns at the top (``CHANGES.rst``).

Resets
------

Each domain has its own active-low reset pin, and with ``test_mode`` at 1 every reset follows its pin. The partition's ``rst_n`` is the top's core reset after its synchronizer, asserted with the pin and released at a ``core_clk`` edge, so it is not a pin of the die. The partition synchronizes its assertion itself (Trestle-ASI interface, Partition ports). At both levels each single-port SRAM's ``A_MEN`` is its request ANDed with the reset of the registers that drive its pins, so the enable falls at the asserting edge through one gate, while the reset tree and the registers' clear may move the other pins later in that cycle; the SRAMs' timing views check those pins only while ``A_MEN`` is 1. The two-port snapshot SRAMs' read ports on ``core_clk`` have no such gate: a core reset empties both halves (Trestle-ASI interface, Resets), and a half is read again only after the sample writer has filled it. The ordinary paths from the reset synchronizers to ``A_MEN`` are timed like any other, and ``make reset-sram-timing`` checks the gate and those paths on the sign-off netlists (Trestle-ASI own sign-off checks, Core reset to the SRAM pins). How each reset is synchronized, its minimum low time, what it clears alone, what the other domains see, which ring bytes are lost and when the first transfer may follow the release are given in Trestle-ASI interface, sections Clocks and resets and Resets. The minimum low time is derived in Trestle-ASI design plan, under Reset length.

Scan and test mode
------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
     - Effect
   * - ``func``
     - 0
     - 0
     - as in Clocks
     - normal operation, reset synchronizers in use
   * - ``shift``
     - 1
     - 1
     - all at 40 ns
     - every scan flop shifts, every clock gate is open, every reset follows its pin

``scan_en`` and ``test_mode`` are held constant in each mode and are timed for neither. The partition reads ``test_mode`` only to take ``rst_n`` past its own reset synchronizer in shift mode, and its clock gates take ``scan_en``. Each chain runs from a die port to a die port, and no chain passes from one partition to another.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Owner
     - Ports (spine band)
     - Flops
     - Run
   * - 0 to 7
     - ``core_clk``
     - ``u_corr_sw``
     - west, lower
     - 1,088 on chains 0 to 6 and 1,085 on chain 7 of each copy
     - b7
   * - 8 to 15
     - ``core_clk``
     - ``u_corr_se``
     - east, lower
     - as above
     - b7
   * - 16 to 23
     - ``core_clk``
     - ``u_corr_ne``
     - east, upper
     - as above
     - b7
   * - 24 to 31
     - ``core_clk``
     - ``u_corr_nw``
     - west, upper
     - as above
     - b7
   * - 32 to 34
     - ``core_clk``
     - top
     - east, lower
     - 3,393 on chains 32 to 36 together
     - h3
   * - 35
     - ``sample_clk``
     - top
     - west, lower
     - see chains 32 to 34
     - h3
   * - 36
     - ``ring_clk``
     - top
     - east, upper
     - see chains 32 to 34
     - h3

``make scan-shift`` shifted all 37 chains of the routed netlists, 38,197 scan flops in all, each out after exactly its length (runs b7 and h3). The tester is assumed to take at most 16 ns of the 40 ns shift cycle on each side of the die's scan ports, as Port budgets and timing exceptions derives.

Port budgets
------------

Every port budget counts from the mean clock arrival at the registers of the level or copy that owns the port, so clock insertion is not charged to a budget. The constraints take this reference from ``at_mean_arrival`` of the signoff package, which names the register whose arrival (the mean of its early and late arrival) lies nearest the mean as ``-reference_pin``. The timer then counts a delay from that register's late arrival in max paths and from its early arrival in min paths, for inputs and outputs alike: in the partition's own shift-mode timing of b8, the input external delay of ``scan_in[7]`` starts at 3.016 ns, the early arrival at its reference register (3.016 ns early, 3.333 ns late), and the output external delay of ``scan_out[4]`` counts from the next edge plus 3.333 ns. A maximum budget therefore holds after the late reference and a minimum budget after the early one, and at the die's ports the same holds for the die's own budgets. The derivation of the budgets and the die's own port budgets are in Port budgets and timing exceptions.

``make port-budgets`` (``checks/port_budgets.tcl``) times both levels flat with the sign-off command's netlists and extracted parasitics (``FLAT_FROM=views`` takes the flow's views instead), reads the budgets from the partition's constraints of each mode, and measures every port of every copy against its own copy's reference: the mean late clock arrival at the copy's registers for max figures and the mean early arrival for min figures. An input is measured at the first cells inside the copy, and an output by the delay that the outside takes after the copy's driver (the period less the setup uncertainty and the driver's required time after the late reference, or for hold the early reference and the hold uncertainty less the hold required time). The short route between a pin and that cell counts against the top. Only transitions that end in a timing check count.

.. list-table:: Functional mode, worst copy, clean run k5
   :header-rows: 1

   * - Ports
     - Budget max, min (ns)
     - Slow, max and min (ns)
     - Fast, max and min (ns)
     - Status
   * - ``smp_*``
     - 2.5, 0
     - 1.856 (ne), 0.489 (sw)
     - 0.648 (ne), 0.191 (sw)
     - met
   * - ``hyp_*``
     - 2.5, 0
     - 1.723 (sw), 0.305 (sw)
     - 0.592 (nw), 0.104 (sw)
     - met
   * - ``rst_n``
     - 2.5, 0
     - 1.392 (sw), 0.721 (nw)
     - 0.523 (sw), 0.281 (nw)
     - met
   * - ``res_in_*``
     - 2.3, -0.45
     - 1.389 (ne), 0.677 (se)
     - 0.518 (ne), 0.268 (se)
     - met
   * - ``ring_in_*``
     - 2.3, -0.45
     - 1.357 (ne), 0.329 (sw)
     - 0.559 (ne), 0.100 (sw)
     - met
   * - ``res_out_*``
     - 5.7, 0
     - 3.911 (nw), 0.211 (nw)
     - 1.479 (se), 0.096 (nw)
     - met
   * - ``ring_out_*``
     - 5.7, 0
     - 3.464 (se), 0.646 (nw)
     - 1.364 (se), 0.287 (nw)
     - met
   * - ``scan_in``
     - 3.571, 0
     - 3.739 (nw), 0.141 (ne)
     - 3.164 (nw), 0.057 (ne)
     - not judged in functional mode
   * - ``scan_out``
     - 0.714, 0
     - 1.416 (se), 0.274 (ne)
     - 1.018 (se), 0.115 (ne)
     - not judged in functional mode

In functional mode ``scan_en`` is held at 0, so the chains carry nothing, and the partition's functional scan budgets are token figures that only keep the ports timed. The check measures and prints them and judges the scan ports in shift mode. In shift mode the functional ports keep their functional budgets, except ``rst_n``, which follows ``core_rst_n`` through the bypass and is bounded only by the top's ``set_max_delay``.

.. list-table:: Shift mode, worst copy, clean run k5
   :header-rows: 1

   * - Ports
     - Budget max, min (ns)
     - Slow, max and min (ns)
     - Fast, max and min (ns)
     - Status
   * - ``scan_in``
     - 20, 0
     - 16.882 (nw), 0.141 (ne)
     - 16.307 (nw), 0.057 (ne)
     - met
   * - ``scan_out``
     - 20, 0
     - 16.702 (se), 0.274 (ne)
     - 16.304 (se), 0.115 (ne)
     - met
   * - ``rst_n``
     - 2.5, 0
     - -1.983 (sw), no hold check
     - -0.891 (sw), no hold check
     - met
   * - other ports
     - as in functional mode
     - as in functional mode
     - as in functional mode
     - as in functional mode

The figures come from ``checks/port_budgets.tcl`` on the sign-off command's netlists and parasitics of the clean run k5 of release 1.2, run inside its ``make signoff``. The report of each mode and corner is rebuilt by the target, and an excerpt is kept in ``runs/port_budgets.txt``. In k5 every budget is met in both modes at slow and fast in all four placements. The least margin is that of ``scan_in`` of ``u_corr_ne`` in shift mode, +0.141 ns at slow and +0.057 ns at fast; the minimums of ``res_out_*`` and ``ring_out_*`` of ``u_corr_nw``, which release 1.1 missed, keep +0.211 ns and +0.646 ns at slow (+0.096 ns and +0.287 ns at fast).

Since release 1.2 the top's repair holds these minimums itself (``hold_partition_budgets`` in ``flow/top/partition_clock.tcl``). The top times a copy's outputs against the copy's timing view, whose clock-to-output starts at the copy's own output register, later than the copy's mean, and its inputs against the view's hold checks at the copy's clock pin, so a top that meets hold can still miss a budget. The tree and ECO stages therefore measure each budget at the copy's pins, with the copy's mean early register arrival taken from the tap and from the partition's views stage, and raise the hold uncertainty, for the repair only, at the top's registers behind an output pin short of its budget by 50 ps, or at the clock pin of a copy with such an input pin, and repair hold again. Sign-off reads the constraints in ``constraints/`` unchanged. In release 1.1 (k4) the minimums of ``res_out_*`` and ``ring_out_*`` of ``u_corr_nw`` missed their budget of 0 ns by 0.113 ns and 0.204 ns at slow (0.042 ns and 0.078 ns at fast), because the top's registers, which capture them, came out 0.15 ns later than the copies' registers at slow, and the top's repair did not see the budgets; the paths met hold in flat timing. In release 1.0 (partition b8, top h6) every budget was met, with a least margin of 32 ps on the ``ring_out_*`` minimum of ``u_corr_nw`` at fast.

Runs b7 and h3 missed the ``rst_n`` budget at slow in every copy, because the top timed each copy's ``rst_n`` only against the copy's timing model, which allows about 4 ns after the synchronizer's clock. The top's repair stages now hold the reset's data path to the budget less 0.3 ns (``flow/top/budgets.tcl``), which brought the worst copy to 1.703 ns after the late reference in h6.

Until commit b9c4709 the check counted both sides from each copy's mean of early and late arrival. That charged half the clock tree's early-to-late spread (0.19 ns at slow, 0.08 ns at fast) to every minimum input and maximum input figure and credited it to the outputs, and it reported ``scan_in`` of ``u_corr_ne``, fed from the die's ``scan_in`` pins, 46 ps (slow) and 24 ps (fast) before its minimum. The die's minimum input delay on those pins counts from the early arrival at its own reference register (``u_corr_sw/u_updater.ring[1][93]_reg``, 3.531 ns early and 3.903 ns late at slow in flat timing), as the partition's own constraints count theirs, so the copy's early reference is the one to compare with; there ``scan_in`` keeps 140 ps at slow and 55 ps at fast. The change was made after that miss was seen, and the outputs' figures became stricter by the same half spread: the ring output of ``u_corr_nw`` now keeps 71 ps of its minimum at slow and 32 ps at fast, the least margin of any budget.

Hand-off views
--------------

``make handoff`` writes one folder for each level under ``build/handoff``. Every view comes from the level's final database (``build/LEVEL/8_final.odb``), and the target fails if a view is missing, empty, not of its level or corner, or if the checks below fail.

.. list-table::
   :header-rows: 1

   * - View
     - ``asi_corr``
     - ``asi_top``
   * - GDS
     - ``asi_corr.gds``
     - ``asi_top.gds``, assembled with the partition's GDS
   * - abstract
     - ``asi_corr.lef``
     - ``asi_top.lef``
   * - timing model, one for each corner
     - ``asi_corr_slow.lib``, ``asi_corr_typ.lib``, ``asi_corr_fast.lib``
     - ``asi_top_slow.lib``, ``asi_top_typ.lib``, ``asi_top_fast.lib``
   * - netlist (no fill cells)
     - ``asi_corr.v``
     - ``asi_top.v``
   * - parasitics, one for each corner
     - ``asi_corr_slow.spef``, ``asi_corr_typ.spef``, ``asi_corr_fast.spef``
     - ``asi_top_slow.spef``, ``asi_top_typ.spef``, ``asi_top_fast.spef``
   * - constraints, one for each mode
     - ``asi_corr.func.sdc``, ``asi_corr.shift.sdc``
     - ``asi_top.func.sdc``, ``asi_top.shift.sdc``

.. list-table:: Corners
   :header-rows: 1

   * - Corner
     - Standard cells
     - SRAMs
     - Extraction
   * - slow
     - 1.08 V, 125 C
     - 1.08 V, 125 C
     - kit's nominal rules, capacitance x 1.12
   * - typ
     - 1.20 V, 25 C
     - 1.20 V, 25 C
     - nominal
   * - fast
     - 1.32 V, -40 C
     - 1.32 V, -55 C
     - capacitance x 0.88

Each timing model is written by ``write_timing_model`` in a session with only its corner loaded, from the functional constraints without ``set_driving_cell``, which the model would otherwise count into every arc. The models therefore describe functional mode only. The top's models hold the partitions as their own models, so paths inside a partition enter them as the partition's arcs.

The partition's abstract and timing models in the hand-off are the ones that the top was built and signed off on. ``make handoff`` ensures this in three ways:

* The hand-off copies depend on the targets that write the partition's views and GDS, and every back-end stage of the top, and the top's own models, depend on the partition's timing models by content, so a new partition rebuilds the top before the hand-off.
* The check compares the partition's LEF, its three timing models and its GDS byte for byte with the files that the top's sign-off configuration names for the macro ``asi_corr``, and the models and GDS also with the content stamps that the top's final database and GDS were made from.
* The content stamps of each level's GDS and views must all name the same final database.

``build/handoff/MANIFEST`` lists the sha256 of every file in the hand-off, so that the files can be checked after they are copied (``sha256sum -c MANIFEST`` in ``build/handoff``). ``make handoff-bad`` derives four cases from a built hand-off (a missing SPEF, an empty LEF, a foreign partition LEF, a slow model in place of the fast one), and each must fail.

Sign-off status
---------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - partition setup slack, slow, its own sign-off run
     - +0.060 ns
     - k5
   * - partition hold slack, fast, its own sign-off run
     - +0.040 ns
     - k5
   * - partition utilization
     - 68.1%
     - k5
   * - top setup and hold slack, with the partition's timing models
     - +0.068 ns (slow), +0.055 ns (fast)
     - k5
   * - flat setup slack, worst top-to-partition path, slow
     - +1.028 ns (top to ``u_corr_se``)
     - k5
   * - flat setup slack, whole design, slow
     - +0.060 ns
     - k5
   * - flat hold slack, whole design, fast
     - +0.053 ns
     - k5
   * - sign-off verdicts
     - SIGNOFF PASS at both levels inside one uninterrupted ``make signoff``, and at the release bar (``asi_corr`` 30 passed, ``asi_top`` 31 passed)
     - k5

Caveats
-------

* The SRAMs have a fast view only at 1.32 V and -55 C, which is used with the cells' fast corner at -40 C. Every fast figure with an SRAM on its path rests on it.
* The top's timing models, power and IR drop rest on the partition's timing model, so they are estimates, and the top's own slack leaves out the paths inside the partitions. Flat timing covers those.
* The partition's utilization after routing (67.9%) is above its floorplan target of 56% within 3 points, which it meets at the floorplan (55.9%).
* The constraints of both levels source the signoff package's ``sdc.tcl`` for ``at_mean_arrival``. A timer that reads them needs that file, or a reference pin per port given in its place.
