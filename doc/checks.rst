Trestle-ASI own sign-off checks
===============================

Each level of Trestle-ASI, the top ``asi_top`` and the hardened partition ``asi_corr`` placed four times, is signed off by the ``signoff`` command with its own configuration. The command times each level alone, with the partition as a timing model at the top, and it does not trace scan chains or measure the clock targets across both levels. The scripts under ``checks/`` cover those targets. Each prints a table, ends with one ``PASS:`` or ``FAIL:`` line and exits non-zero on a failure. A check that cannot run (a missing tool, file or report section, an unread line, a time-out) fails in the same way.

Running
-------

``checks.mk`` holds one target for each check and ``own-checks`` for all of them. ``own-checks-bad`` runs every check on its bad cases under ``tests/cases/``, each of which must fail for the reason that the case names, and the base cases, which must pass. Logs go to ``build/checks/`` and reports to ``build/reports/``. Every check runs under a time-out of ``CHECK_TIMEOUT`` seconds (3,600 by default).

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Inputs
     - Report
   * - ``flat-timing``
     - ``checks/flat_timing.tcl`` (``sta``)
     - the final netlist and extracted parasitics of both levels, ``constraints/asi_top.func.sdc``
     - ``build/reports/flat_slow.txt``, ``flat_fast.txt``
   * - ``clock-report``
     - ``checks/clock_report.tcl`` (``sta``)
     - as for ``flat-timing``
     - ``build/reports/clock_slow.txt``, ``clock_fast.txt``
   * - ``hold-share``
     - ``checks/hold_share.py``
     - ``build/asi_corr/8_final.odb``, ``build/asi_top/8_final.odb``
     - ``build/reports/hold_share_corr.txt``, ``hold_share_top.txt``
   * - ``floorplan-final``
     - ``checks/floorplan_final.py``
     - the partition's floorplan, placed, routed and final databases, and the top's final database
     - ``build/reports/floorplan_final.txt``
   * - ``top-floorplan-check``
     - ``tests/check_floorplan.py --level top``
     - the top's placed DEF and the partition's views LEF
     - ``build/asi_top/reports/check_floorplan.txt``
   * - ``port-budgets``
     - ``checks/port_budgets.tcl`` (``sta``)
     - as for ``flat-timing``, with the partition's SDC of each mode
     - ``build/reports/port_budgets_*.txt``
   * - ``xreset``
     - ``checks/xreset/xreset.py`` (Icarus)
     - the RTL listed in ``design.json``, the kit's SRAM and cell models
     - ``build/checks/xreset/sim.log``
   * - ``sram-pins``
     - ``checks/sram_pins/sram_pins.py`` (Verilator)
     - the RTL and testbench listed in ``design.json``, the kit's SRAM models
     - ``build/checks/sram_pins/RUN.log``
   * - ``scan-shift``
     - ``checks/scan_shift/scan_shift.py`` (Icarus)
     - the final database of each level, or the placed one while routing does not exist
     - ``build/checks/scan_shift_*/report.txt``
   * - ``tm2-wide-space``
     - ``checks/tm2_wide_space/tm2_wide_space.py`` (KLayout's Python module, under ``$PYTHON_EXE``)
     - ``build/asi_top/final.gds``, the kit's DRC rule values
     - ``build/reports/tm2_wide_space_top.txt``

The flat sessions read what a whole ``signoff`` run of each level leaves in ``build/signoff/LEVEL/``: ``layout/final.v`` and ``parasitics/CORNER.spef``, which the command extracts at each corner with the kit's rules. With ``FLAT_FROM=views`` they read the flow's own views instead, ``build/LEVEL/views/LEVEL.v`` and ``LEVEL_slow.spef`` or ``LEVEL_fast.spef``, whose extraction scales the capacitance by 1.12 and 0.88 as sign-off does. The two Python scripts that read databases restart themselves under ``openroad -python``, which provides the ``odb`` module.

Flat timing
-----------

The session reads the top's netlist and the partition's netlist, links ``asi_top`` as one hierarchy, reads the top's SPEF and then the partition's SPEF once for each copy with ``-path u_corr_sw`` and so on. The top's file must come first, because parasitics of the partition read earlier were dropped on every net that crosses into it. The top's functional SDC is read with the clock tree taken as built, every clock is propagated, 5% early and late derates are set on cells and nets and CRPR is on. Each corner has a session of its own.

.. list-table::
   :header-rows: 1

   * - Corner
     - Cells
     - SRAMs
     - Parasitics
   * - slow
     - ``slow_1p08V_125C``
     - ``slow_1p08V_125C``
     - ``slow_1p08V_125C.spef``, maximum RC
   * - fast
     - ``fast_1p32V_m40C``
     - ``fast_1p32V_m55C``, the only fast view
     - ``fast_1p32V_m40C.spef``, minimum RC

The report gives the worst setup and hold slack and the number of failing endpoints for each group, and the worst path of each group in full.

.. list-table::
   :header-rows: 1

   * - Group
     - Paths
   * - ``u_corr_sw -> u_corr_se`` (and ``se -> ne``, ``ne -> nw``), ``res`` and ``ring``
     - through the receiving copy's ``res_in_*`` or ``ring_in_*`` pins, whose worst paths must start in the sending copy
   * - ``top -> PARTITION``
     - through every input pin of the copy except its hop inputs (for ``u_corr_sw``, which has no sender, all of them)
   * - ``PARTITION -> top``
     - through every output pin of the copy except its hop outputs (for ``u_corr_nw``, all of them); the worst paths must start in the copy
   * - whole design
     - every constrained path

The check fails on any negative slack, on a hop or ``top -> PARTITION`` group or ``u_corr_nw -> top`` with no constrained path, and on a worst hop path that starts outside the sending copy. A hop is found by its receiving pins alone, because OpenSTA matches no second ``-through`` on a net that runs straight from one partition pin to the next. The session also fails on any warning from reading the libraries, netlists, parasitics or SDC, on a copy that is not linked to the partition's netlist, and on any driver with a load whose net carries no parasitics.

Clock arrivals
--------------

In the same flat session at each corner, the latency of a clock pin is the mean of its early and late arrival of the rising edge, as ``at_mean_arrival`` ranks the registers, so the derates widen neither skew nor insertion. (The port budgets count max figures from the late arrival and min figures from the early one, as the timer does with a reference pin; see Partition port budgets below.)

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured over
     - Limit
   * - tap spread
     - the cells that each copy's ``core_clk`` pin drives, averaged for each copy
     - 150 ps
   * - skew
     - every ``core_clk`` sink of both levels, register and SRAM clock pins (flip-flops and latches, not clock gates)
     - 0.6 ns
   * - insertion
     - the latest of those sinks, from the ``core_clk`` port
     - 5.1 ns

A sink is the clock pin of a register or an SRAM, and it belongs to the clock that the timer propagates to it. The check does not take the sinks from ``all_registers -clock core_clk``, which also returns ``A_CLK`` of the two-port snapshot SRAMs, a ``sample_clk`` pin. The report gives the register spread of each level, every ``core_clk`` SRAM clock pin by name with its latency, and the earliest and latest sink over both levels. The sinks of the other clocks (``sample_clk`` and ``ring_clk``) are reported apart by count, earliest, latest and spread, and are not judged.

The check fails when the skew or insertion over the ``core_clk`` sinks exceeds its limit, and the failure names the skew with the earliest and latest sink. It also fails on a sink that no clock reaches or that more than one clock reaches, on a level without a ``core_clk`` register, on a copy whose ``core_clk`` pin drives no cell, and on a sink without an arrival.

Hold buffer share
-----------------

The share is the area of the hold buffers over the cell area of one level. Cell area counts every standard cell and leaves out macros, the partitions at the top, fill and decap (``CORE SPACER``). Hold buffers are the cells whose instance name matches ``hold*``, the name that ``repair_timing -hold`` gives, and every delay cell ``sg13g2_dlygate*`` wherever it was inserted, so the SRAM input delays count too. The check fails at 10% or more, or on a database without standard cells.

Utilization and channels
------------------------

Partition utilization is judged where the specification sets it, at RTL freeze, on the partition's floorplan database (``build/asi_corr/2_floorplan.odb``). It is the area of the standard cells and the SRAMs over the core area, with every flop at the size of its scan twin, as the floorplan stage sizes the outline. That database is written after ``scan_replace``, so its flops are scan flops already, and a plain flop in a database written before the swap is counted at its twin's size. The figure must lie within 56% +/- 3 points, the tolerance that the partition's flow configuration states.

The same figure is given for the placed and routed databases (``5_place_detail``, ``6_cts``, ``7_route``, ``7_eco`` and ``8_final``), with fill and decap (``CORE SPACER``) left out, but these are not judged. Beside them the report breaks the growth over the floorplan down by cause and by the stage that added it. Each database is compared by instance name with the one before it. A new instance takes the cause of the first rule below that fits it, a new master on a kept instance counts as sizing, and a removed instance takes its area away from its own cause. The check fails when the causes do not add up to the cell area added.

.. list-table::
   :header-rows: 1

   * - Cause
     - Told apart by
   * - antenna diodes
     - class ``CORE ANTENNACELL``
   * - tie cells
     - master ``sg13g2_tie*``, such as the cells that split the tie nets (``*_tie<N>``)
   * - scan-enable buffers
     - a buffer or inverter that ``scan_en`` or ``test_mode`` drives, directly or through such cells
   * - hold buffers
     - ``hold<N>`` (``repair_timing -hold``)
   * - clock tree
     - ``clkbuf_*``, ``clkload<N>`` and ``delaybuf_*`` (``clock_tree_synthesis``), ``*_split<N>`` (clock fanout split), ``clkbal_<N>`` (branch balancing)
   * - repair: port buffers
     - ``input<N>`` and ``output<N>`` (``buffer_ports``)
   * - repair: electrical
     - ``fanout<N>``, ``wire<N>``, ``load_slew<N>``, ``max_cap<N>`` and ``max_length<N>`` (``repair_design``), ``*_sram_buf`` (SRAM output buffers)
   * - repair: setup
     - ``rebuffer<N>``, ``split<N>`` and ``clone<N>`` (``repair_timing -setup``)
   * - repair: sizing
     - another master on an instance of the database before
   * - netlist cells removed
     - an instance of the floorplan database that is gone
   * - not told apart
     - any other new instance, listed by name pattern and master

The resizer names its cells alike in every stage, so the ECO's share is its column of the table (``eco``), not a name. The scan-enable buffers are named ``fanout<N>`` like other electrical repair and are told apart only by the nets that drive them. The names were compared once with the nets on run b7, outside this check: every cell named as clock tree has its input on a clock net, and of the other new cells only 22 antenna diodes have.

At the top, the channel between ``u_corr_sw`` and ``u_corr_se`` and the one between ``u_corr_nw`` and ``u_corr_ne`` are the gaps between the facing partition edges, measured on the final database. Each must be at most 40 um, the partitions must face each other and none may overlap.

Four-state reset simulation
---------------------------

The testbench ``checks/xreset/xreset_tb.sv`` drives ``asi_top`` built by Icarus (``iverilog -g2012 -DFUNCTIONAL``) from the RTL files of ``design.json``, the kit's SRAM models and the kit's cell models, which the RTL needs for ``sg13g2_slgcp_1`` and ``sg13g2_mux4_1``. Every input is known from time zero and each clock starts at a random phase. SRAM contents start random but known, as in silicon (``checks/xreset/sram_fill.sv``), so that only missing resets show as X.

.. list-table::
   :header-rows: 1

   * - Time (us)
     - Event
   * - 0
     - all three resets low for 320 ns, the specification's minimum, then released; checking starts here
   * - 0.3 to 130
     - ring packets (threshold, dwell, table rows, code words, ``CONTROL.run``, then reads and writes at random), snapshots of 512 words, ``peak_tready`` random
   * - 130, 145, 160, 175
     - core reset alone, sample reset alone, ring reset alone, all three together, each for 320 ns in mid-traffic
   * - 230
     - end

The ring driver completes its packet before a core or ring reset and waits 20 ``ring_clk`` cycles after it, because the host must send whole packets. In every cycle of its own clock, ``sample_tready``, ``peak_tvalid``, ``peak_tlast``, ``ring_out_valid`` and ``scan_out`` must be 0 or 1. The bench also fails if no sample word was accepted or fewer than 10 ring bytes came back. About 47,000 clock cycles of the three clocks are checked, in about 2 minutes.

When Icarus cannot build the RTL, the check fails and lists each construct by file and line with Icarus's message. Two forms met so far are an assignment of a whole unpacked array (``pins_data <= read_data`` with ``logic [31:0] read_data [4]``), which Icarus reports as "the type of the variable doesn't match the context type", and procedural and continuous assignments to parts of one packed variable. Icarus's "sorry" notes on constant selects in ``always_comb`` are listed but do not fail the check.

SRAM pins across resets
-----------------------

The hypothesis and prediction tables and the code SRAMs keep their contents through a core reset, so their control, address, mask and data pins must not move inside the setup window of a clock edge when a reset asserts. The testbench cannot show that, because it sees only the top's ports. ``checks/sram_pins/sram_pins.py`` builds the testbench in Verilator, as the sign-off command does, with a monitor (``checks/sram_pins/sram_pins.sv``) bound into every single-port SRAM macro, and runs every bench run of ``design.json``. A monitor fails the run when ``A_MEN``, ``A_WEN``, ``A_REN``, ``A_ADDR``, ``A_DIN`` or ``A_BM`` changes more than 0.5 ns after the latest ``A_CLK`` rising edge. A change in the same time step as an edge is judged at the next edge, since the simulator may show it before the edge. Changes before the first edge after power-up are not judged, since the SRAM holds nothing yet. The check also fails unless each run binds 14 monitors (the two tables, and the two code SRAMs and the store of each partition) and ends with ``BENCH PASS``.

The bench run ``reset_sram`` asserts ``core_rst_n`` at six offsets across a ``core_clk`` period, the last 20 ps before an edge, each time with a pass fetching codes, the sweep running and ring writes to both tables and to code words of every partition in flight. It then reads back every table row and every code word of each partition. A write whose echo did not return before the reset may be in its SRAM or not, and any other difference fails the run.

Core reset to the SRAM pins
---------------------------

A core reset asserts at a ``core_clk`` edge in the synchronizers that drive the core registers' reset (``u_core_hold`` at the top, ``u_reset_hold`` in each copy), but the reset tree, the registers' asynchronous clear and the logic behind them can move an SRAM's pins at any time in the following cycle: at slow, on the layouts of release 1.3, they reached ``A_MEN`` of each copy's ``u_code1`` 2.33 ns past the next edge's setup time. Each single-port SRAM's ``A_MEN`` is therefore its request ANDed with that reset in one gate (``rtl/asi_sram_1p.sv``). ``make reset-sram-timing`` (``checks/reset_to_sram.tcl``, at slow and fast, part of ``own-checks``) reads the sign-off netlists and parasitics in the flat session of the flat timing check and fails unless:

* with the outputs of the 12 core reset synchronizer stages held at 0 by case analysis, the timer's constant propagation gives 0 at ``A_MEN`` of all 14 single-port SRAMs;
* the cell that drives ``A_MEN``, through buffers and inverters, has an input held by the reset and a constant output, so that ``A_MEN`` cannot pulse while the request moves;
* without the case analysis, the ordinary path from the synchronizers' clock edge through that input to ``A_MEN`` meets setup and hold at the corner, so that ``A_MEN`` falls after the asserting edge's hold time and before the next edge's setup time;
* every setup and hold check of ``A_WEN``, ``A_REN``, ``A_ADDR``, ``A_DIN`` and ``A_BM`` in the three single-port SRAM views of the corner names ``A_MEN`` in its condition, so that those pins may move while ``A_MEN`` is 0.

The report lists each SRAM's gate and its setup and hold slack. On the sign-off netlists of release 1.3 (clean run k8) the check fails at its first step (``make reset-sram-timing-release-bad SIGNOFF_OUT=`` that run's sign-off folder). The release of the reset is not the check's concern: it reaches ``A_MEN`` by the same ordinary paths, which the sign-off command times.

Scan shift simulation
---------------------

The script writes the level's netlist from its database (``write_verilog`` without the cells that have no signal pins), reads it and traces every chain backwards from ``scan_out[i]`` through buffers, inverters and the ``SCD`` pins of the scan flops to ``scan_in[i]``, at the top through the four copies. It then simulates the netlist in Icarus with cells read from the typical Liberty by Yosys, its own models of the clock gates ``sg13g2_slgcp_1`` and ``sg13g2_lgcp_1`` (``checks/scan_shift/clock_gates.v``, since Liberty gives them no function) and the kit's SRAM models. Cells read from Liberty register on non-blocking assignments, which avoids the kit models' race behind a zero-delay clock tree.

Every clock runs at 40 ns, ``scan_en`` and ``test_mode`` are 1, the resets are held inactive and other inputs are 0. A random pattern 128 bits longer than the longest chain is shifted into every chain at once. A chain of L flops passes when its ``scan_out`` stays unknown for the first L - 1 clocks and then shows the pattern, delayed by exactly L clocks (inverted for an odd number of inversions), to the end. The check fails on a broken trace, on any other output, and when some scan flop lies on no chain. For a broken chain the report also gives the delay at which the pattern came out, if it did.

TopMetal2 space beside wide lines
---------------------------------

The kit's recommended rule TM2.bR asks for 5.0 um between TopMetal2 lines where at least one of them is wider than 5.0 um and their parallel run is longer than 50 um. The top's VDD and VSS straps on TopMetal2 are 8 um wide and cross the whole die in pairs, so the space inside each pair must keep the rule. The kit's deck, which the ``signoff`` command runs, codes the rule as a separation check between TopMetal2 and the part of it that is wider than 5.0 um, with shielding on. A wide line then lies in both inputs and its coincident edges shield the pair, so in KLayout 0.30.8 the rule finds nothing: run by hand on the bad case below with the recommended rules on, the deck logs ``Executing rule TM2.bR`` and writes no marker. ``checks/tm2_wide_space/tm2_wide_space.py`` runs the same separation with shielding off, on the values that the kit's rule file gives (``TM2_bR``, ``TM2_bR_w`` and ``TM2_bR_cr``), leaving out inductor areas as the deck does. It counts each pair of facing edges once, and fails on any marker, on a top cell that it cannot find and, with ``--require-metal`` as the top is checked, on a cell without TopMetal2. The partitions draw no TopMetal2, so only the top's GDS is checked.

Bad cases
---------

``make own-checks-bad`` runs each check on small inputs under ``tests/cases/``. A bad case must fail with the text given, and a base case, from which the bad cases differ in one place, must pass.

.. list-table::
   :header-rows: 1

   * - Check
     - Case
     - Fault
     - Expected failure
   * - flat timing
     - ``flat_timing_bad/``
     - ``u_corr_se`` clocked through two ``sg13g2_dlygate4sd3_1``, at fast
     - ``u_corr_sw -> u_corr_se res hold``
   * - clock arrivals
     - ``clock_report_bad/``
     - ``u_corr_ne`` clocked through one ``sg13g2_buf_1``
     - ``tap spread``
   * - clock arrivals
     - ``clock_sram_bad/``
     - ``B_CLK`` of the two-port SRAM on the root net, ahead of the delay chain that clocks the registers and taps, at slow
     - ``skew``, with ``u_snapshot/B_CLK`` as the earliest sink
   * - hold share
     - ``hold_share_bad/hold_heavy.def``
     - two ``hold*`` buffers and a delay cell among 13 cells
     - ``hold buffers take``
   * - utilization
     - ``floorplan_final_bad/sparse_partition.def``
     - 28% utilization
     - ``partition utilization``
   * - channels
     - ``floorplan_final_bad/wide_channel.def``
     - 60 um channels
     - ``60.00 um wide``
   * - reset simulation
     - ``xreset_bad/``
     - ``peak_tvalid`` from a register without reset
     - ``unknown control outputs``
   * - SRAM pins across resets
     - ``sram_pins_bad/``
     - the top's core registers take ``core_rst_n`` at its asynchronous assertion
     - ``u_hyp_table`` and ``SRAM pin changed at``, in the run ``reset_sram``
   * - SRAM pins across resets
     - ``sram_pins_bad_corr/``
     - the partition's registers take ``rst_n`` at its asynchronous assertion
     - ``u_code0`` or ``u_code1`` and ``SRAM pin changed at``, in the run ``reset_sram``
   * - scan shift
     - ``scan_shift_bad/cut_chain.v``
     - chain 1 shifts from a tie cell
     - ``chain 1 broken``
   * - scan shift
     - ``scan_shift_bad/shift_disabled.v``
     - one flop of chain 0 has its scan enable tied low
     - ``chain 0 (4 flops)``
   * - TopMetal2 space beside wide lines
     - ``tm2_wide_space_bad/straps.txt``
     - a pair of 8 um straps 4.0 um apart over 200 um
     - ``rule/TM2.bR: 1 marker`` at (100.00, 10.00)
   * - TopMetal2 space beside wide lines
     - ``tm2_wide_space_bad/narrow_run.txt``
     - a 2.2 um line 3.0 um beside an 8 um strap over 60 um
     - ``rule/TM2.bR: 1 marker``
   * - TopMetal2 space beside wide lines
     - ``tm2_wide_space_bad/top_grid_4um.txt``
     - the top's 114 TopMetal2 straps with 4.0 um inside each pair, as the grid stage drew them before commit dfdad40
     - ``rule/TM2.bR: 57 markers`` at (1364.88, 29.78), (1364.88, 89.78), (1364.88, 149.78) and 54 more

The flat cases share ``flat_base/``, a top of three registers and four copies of a partition of three registers with hand-written parasitics. The SRAM case takes the partition from there and has a top base of its own, ``clock_sram_base/``, which clocks the top's registers and the four taps through two ``sg13g2_dlygate4sd3_1`` and a buffer, and puts ``B_CLK`` of an ``RM_IHPSG13_2P_256x32_c2_bm_bist`` on the same net. Its ``A_CLK`` runs straight from a second clock port, ``sample_clk`` in the case's own SDC, and arrives about 1.6 ns ahead of the registers at slow in both cases, so the base passes only if the check leaves that pin out of the ``core_clk`` skew. The DEF cases are turned into databases by ``checks/def_to_odb.tcl``. The TopMetal2 cases are lists of rectangles, which ``checks/tm2_wide_space/shapes_to_gds.py`` writes as GDS files; their base, ``tm2_wide_space_base/straps.txt``, holds the pair 5.0 um apart, the 2.2 um line beside the strap over 40 um only, and two 4 um lines 3.0 um apart, and must pass. The two grid cases are the top's straps written out of the power grid stage's database by ``checks/tm2_wide_space/straps_from_odb.py``, on run k11's floorplan: ``top_grid_4um.txt`` from the stage run by hand with the earlier 4.0 um spacing, and ``tm2_wide_space_base/top_grid_5um.txt``, its base, from k11's own stage with 5.0 um, which must pass. ``make ci`` runs these cases too.

``make clock-report-release-bad SIGNOFF_OUT=...`` runs the clock arrivals on a sign-off run of release 1.0 and expects the skew failure at slow and fast with an SRAM ``B_CLK`` as the earliest sink. It is not part of ``own-checks-bad``, since the layout is not kept in the repository.

Partition port budgets
----------------------

``checks/port_budgets.tcl`` reads the budgets of each mode from the partition's constraints by stand-ins for the commands that they use, so that a command it does not know fails the check, and times the four copies flat as ``flat-timing`` does, with the top's constraints of the same mode. Each copy's reference is the mean clock arrival at its ``core_clk`` registers (SRAMs left out), taken at the late arrival for max figures and at the early arrival for min figures, because the timer counts a delay given with ``-reference_pin`` from the reference register's late arrival in max paths and its early arrival in min paths (the integration notes, section Port budgets, give the paths that show it). An input is measured at the first cells inside the copy, an output by the delay that the outside takes after the copy's driver. The check fails on a missed budget, on a port without a budget, on a group whose ports mix budgets, on an input that reaches no cell unless it is one of the unused hypothesis bits, and on a core clock period that differs between the two constraint files. In functional mode the scan rows are printed and not judged, since ``scan_en`` is held at 0 there.

Its bad case (``make port-budgets-bad``) gives the sample inputs a maximum of 0.5 ns (``tests/cases/port_budgets_bad``), and the check must fail on it with the four copies' ``smp_*`` rows named. It failed so with the check of commit b9c4709 on b8 and h6.

The reference was the mean of each register's early and late arrival until commit b9c4709. It moved to the early and late sides after the shift-mode miss of ``scan_in`` was traced to it, which is written down in the integration notes.

Results
-------

The checks ran with ``make -k own-checks`` inside the uninterrupted ``make signoff`` of the clean run k11 of release 1.4.2 (``runs/clean_run.rst``), with flat timing, clock arrivals, the core reset check and port budgets on the sign-off command's netlists and parasitics of both levels. Every check passed. ``tm2-wide-space`` is not in k11's commit and ran on its build afterwards.

.. list-table::
   :header-rows: 1

   * - Check
     - Outcome
   * - flat timing, slow
     - pass: whole design setup +0.091 ns and hold +0.195 ns, every hop and every top-to-partition path met
   * - flat timing, fast
     - pass: worst setup +2.333 ns, worst hold +0.052 ns
   * - clock arrivals, slow
     - pass: skew 0.451 ns over 37,999 register and 18 SRAM clock pins, taps within 15 ps, insertion 4.19 ns
   * - clock arrivals, fast
     - pass: skew 0.190 ns, taps within 8 ps, insertion 1.77 ns
   * - tap report with branch layers (slow and fast)
     - pass: every branch on its planned layer, with pin access of 6.4 to 7.5 um on Metal5 on the feed and stubs, and 12.6 um on Metal4, 13.0 um on Metal3 and 7.5 um on Metal2 on the trunk
   * - hold share
     - pass: partition 6.40%, top 6.73%
   * - utilization at the floorplan and channels
     - pass: partition 55.9%, channels 39.84 um
   * - top floorplan check
     - pass: keep-outs, macros, pins, layers, scan, channels
   * - scan shift
     - pass at both levels: 8 chains of the partition and 37 chains of the top, each out after exactly its length
   * - reset simulation
     - pass: 47,088 cycles with no unknown control output
   * - SRAM pins across resets
     - pass: 12 bench runs, 14 monitors in each
   * - core reset to the SRAMs' ``A_MEN``, slow
     - pass: all 14 held at 0 through one gate (``sg13g2_nor2_1`` for ``u_code0`` and the tables, ``sg13g2_nor2_2`` for ``u_code1``, ``sg13g2_a21oi_1`` for the stores); least slack +2.710 ns setup (``u_corr_se/u_code1``) and +1.134 ns hold (each copy's ``u_code0``)
   * - core reset to the SRAMs' ``A_MEN``, fast
     - pass: least slack +5.308 ns setup and +0.386 ns hold
   * - port budgets, functional mode
     - pass at slow and fast in all four placements: least margins ``res_out_*`` minimum of ``u_corr_nw``, +0.090 ns (fast) and +0.146 ns (slow), and ``hyp_*`` minimum of ``u_corr_ne``, +0.097 ns (fast)
   * - port budgets, shift mode
     - pass at slow and fast in all four placements: least margin ``scan_in`` minimum of ``u_corr_ne``, +0.089 ns (fast)
   * - TopMetal2 space beside wide lines (TM2.bR), top GDS
     - pass: no marker on 114 TopMetal2 polygons, each with a part wider than 5.0 um

In the clean run k10 of release 1.4.1 every check passed with the same figures but for whole design setup +0.100 ns (slow) and +2.334 ns (fast), hold share 6.74% at the top and port-budget margins of +0.093, +0.154 and +0.096 ns; ``tm2-wide-space`` did not exist, and on release 1.4.1's grid, with 4.0 um inside each pair, drawn again by that grid stage on k11's floorplan, it fails with 57 markers (its case ``top_grid_4um.txt``). Trial t10 (``runs/backend.rst``) gave k10's reports byte for byte. In the clean run k9 of release 1.4 every check passed, with skew 0.517 ns and 0.231 ns, the core reset check's least slack +2.469 ns setup and +0.951 ns hold at slow, and the least port-budget margin +0.080 ns.

In the clean run k8 of release 1.3 every check passed, with skew 0.459 ns and 0.199 ns and the least port-budget margin +0.057 ns; the core reset check did not exist yet, and a probe of the reset's paths through the registers' clear on the same netlists (trial t9's, which k7's and k8's equal) read each copy's ``u_code1`` 2.330 ns past the next edge's setup time at slow (``runs/final_checks.rst``). The core reset check fails on k8's sign-off netlists at the first ``A_MEN`` that the reset leaves free (``make reset-sram-timing-release-bad``).

In the clean run k5 of release 1.2 every check passed, with skew 0.375 ns and 0.181 ns and the least port-budget margin +0.057 ns.

In the clean run k4 of release 1.1 every check passed but the port budgets, which failed at slow and fast in both modes on the ``res_out_*`` and ``ring_out_*`` minimums of ``u_corr_nw`` (-0.113 ns and -0.204 ns at slow, -0.042 ns and -0.078 ns at fast, against 0 ns).

On the sign-off netlists and parasitics of release 1.0 (k3) the clock arrival check fails at both corners: 2.745 ns of skew at slow and 1.163 ns at fast, from ``u_snapshot1.u_macro/B_CLK`` at 1.221 ns and 0.500 ns to the partitions' latest registers at 3.966 ns and 1.664 ns (``runs/clock_k3_every_sink.txt``). The check of commit b9c4709, which counted register clock pins only, had passed there with 0.461 ns and 0.204 ns.
