# Trestle-ASI

Trestle-ASI is the adjacent-satellite interference identifier of the carrier-monitor ASIC, taken from RTL to GDS in IHP SG13G2 at 140 MHz. It correlates a snapshot of the composite against Doppler-compensated replicas of 32 carrier-ID spreading codes and reports the 16 peaks whose Doppler drift best matches a candidate satellite's ephemeris prediction. The top level `asi_top` holds the snapshot buffer, the hypothesis scheduler, the sorter and the register ring, around four mirrored copies of the hardened correlator partition `asi_corr`.

![Assembled top, plan view](runs/asi_top_plan.png)

The picture is the assembled top of run h6, drawn by `make top-picture` from its final database: the four partition copies with their SRAMs, the top's six SRAMs, the top's cells in the spine between the copies, and the H-tree (feed and stubs on TopMetal1, trunk on Metal5) with its four taps at the copies' clock pins. Its floorplan, SRAMs and H-tree are those of release 1.4, whose partition outline (1,799,649 um2) is h6's to within 1 um2. `runs/asi_corr_routed.png` shows the routed partition and `runs/asi_top_routed.png` the top's GDS, both drawn by the GDS stage of the clean run k11.

## Targets and results

Release 1.4.2 is commit e71a1d0 (`CHANGES.rst`): release 1.4.1's RTL, constraints and partition flow, with the top's TopMetal2 straps 5.0 um apart inside each VDD and VSS pair (commit dfdad40, 4.0 um before), as the kit's recommended rule TM2.bR asks beside lines wider than 5 um, and the own check `tm2-wide-space`, which holds the top's GDS to that rule. Its layouts are those of the clean run k11 (`runs/clean_run.rst`): one uninterrupted `make signoff` from a fresh clone of dfdad40 at eight threads (13:06 to 16:15), which gave SIGNOFF PASS at both levels (`asi_corr` 30 passed, `asi_top` 31 passed, levels and record among them) with every own check of that commit passing. `tm2-wide-space` was written while k11 ran and passed on k11's build after it (`make tm2-wide-space` from commit 378b9c5, whose flow stages are dfdad40's). The partition's sign-off figures equal k10's; the top's layout differs from k10's from the power grid stage on. Sign-off figures are those of the `signoff` command in k11. Flat timing, clock arrivals, port budgets, hold share, utilization and the core reset's path to the SRAMs come from the project's own scripts on k11's sign-off netlists and parasitics, run inside that `make signoff` (`runs/final_checks.rst`). SRAM figures at the fast corner rest on the SRAMs' only fast view (1.32 V, -55 C). The top's power and IR drop count the partitions only through their Liberty views, so they are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, setup at slow with 5% OCV and 210 ps | 7.142 ns | partition +0.257 ns, top +0.091 ns with the partition views, whole design flat +0.091 ns | k11 |
| hold at slow and fast, 50 ps | met | partition +0.054 ns, top +0.052 ns (fast); whole design flat +0.195 ns (slow), +0.052 ns (fast) | k11 |
| every partition hop and top-to-partition path, flat, both corners | met | met: worst setup +0.889 ns (slow, top to `u_corr_nw`), worst hold +0.204 ns (fast, top to `u_corr_se`) | k11 |
| sample clock, ring clock, scan shift | 25, 40, 25 MHz | met in both modes at both levels | k11 |
| H-tree on Metal5 and TopMetal1 | trunk Metal5, feed and stubs TopMetal1 | met; the feed and stubs reach their pins by 6.4 to 7.5 um of Metal5, and the trunk by 12.6 um of Metal4, 13.0 um of Metal3 and 7.5 um of Metal2 (pin access), no wire off its planned layer | k11 |
| tap arrivals of the H-tree | within 150 ps | 15 ps at slow, 8 ps at fast | k11 |
| clock skew over every `core_clk` sink (37,999 register and 18 SRAM clock pins), flat | at most 0.6 ns | 0.451 ns at slow, 0.190 ns at fast | k11 |
| insertion delay | at most 5.1 ns | 4.19 ns at slow, 1.77 ns at fast | k11 |
| SRAM reads at slow | closed, output registers within about 100 um | reads met at every SRAM, least read slack +0.859 ns (`u_snapshot3`) and least input hold slack +0.052 ns (`u_hyp_table`); output registers within 76.2 um at 14 of 18 SRAMs (each copy's `u_code1` and `u_store`, and the top's six), but each copy's `u_code0` reaches one 272.4 um away (Open) | k11, `sram_reads.tcl` |
| partition port budgets in all four placements | one set that holds | met in both modes at slow and fast in all four placements; least margins `scan_in` of `u_corr_ne` in shift mode +0.089 ns (fast), the minimums of `res_out_*` of `u_corr_nw` +0.090 ns (fast) and +0.146 ns (slow) and of `hyp_*` of `u_corr_ne` +0.097 ns (fast) | k11 |
| core cycles per pass, sustained | at most 2,048 | 2,048 | bench run workload |
| lanes per partition | 12 to 18, nearest 18,000 cells | 12 | first synthesis |
| cells per partition | 18,000 planned | 27,962 synthesized (8,703 flops), 42,698 placed and routed | k11 |
| partition outline | 1,800,000 um2 at most | 1,799,649 um2 | k11 |
| top outline | 9,401,000 um2 at most | 9,400,147 um2 | k11 |
| partition utilization at RTL freeze | 56% +/- 3 | 55.9% at the floorplan (68.9% routed) | k11 |
| channel width, channels plain | at most 40 um | 39.84 um; only port and repair buffers stand in them at placement | k11 |
| partition power grid | Metal5 and TopMetal1 | Metal1 rails, Metal5 straps over the cells (a VSS and VDD pair every 16 rows, over rails of their own nets) and TopMetal1 straps (the supply pins) | k11 |
| SRAM pins at a core reset | tables and code SRAMs keep their contents | at RTL every pin of the 14 single-port SRAMs moves only within 0.5 ns of its clock edge in all 12 bench runs, and the earlier reset fails the check at both levels; on the layout a core reset holds each SRAM's `A_MEN` at 0 through one gate, reached with +2.710 ns of setup and +1.134 ns of hold slack at slow (+5.308 and +0.386 ns at fast), and the kit's views check the other pins only while `A_MEN` is 1 | `make sram-pins` and `make reset-sram-timing` in k11 |
| static IR drop | 1.0% top, 2.0% partition | partition 0.037% (0.45 mV), top 0.136% (1.63 mV, an estimate) | k11 |
| hold buffers | under 10% of cell area | partition 6.40%, top 6.73% | k11 |
| DRC, LVS | clean, no waiver | clean at both levels | k11 |
| TopMetal2 space beside a line wider than 5 um over more than 50 um (the kit's recommended rule TM2.bR) | 5.0 um | no marker on the top's GDS: 114 straps, 5.0 um inside each pair (own check `tm2-wide-space`, which stands in for the kit's deck: its coding of the rule finds no pair, Closed and open) | k11, `runs/tm2_wide_space.txt` |
| testbench at RTL and gate level, resets from a random start | passes | every run passes at both levels | k11 |
| mutants | 26 of 30, 14 of 20 | partition 28 of 30 and 18 of 20, top 29 of 30 and 19 of 20 | k11 |
| coverage | 90% of lines and branches | partition 100% and 97.7%, top 99.6% and 98.5% | k11 |
| power in the sustained workload | reported | partition 49.2 mW, top 224.2 mW with the partitions' views (an estimate) | k11 |
| sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS at both levels inside `make signoff` (`asi_corr` 30 passed, `asi_top` 31 passed), and at the release bar on the same build (`asi_corr` 30 passed, `asi_top` 31 passed) | k11 |

## Closed and open

Release 1.4.2 is signed off by one uninterrupted `make signoff`: the clean run k11 (a fresh clone of commit dfdad40, eight threads, 13:06 to 16:15) gave SIGNOFF PASS at both levels (`asi_corr` 30 passed, `asi_top` 31 passed, levels and record among them), and every own check of that commit passed inside it: flat timing at slow and fast on the whole design and every hop, clock arrivals over every `core_clk` sink (0.451 ns and 0.190 ns of skew), the tap report, hold share of both levels, utilization at the floorplan and channels, the top's floorplan check, the reset simulation, the SRAM pin check, the core reset's path to the SRAMs' `A_MEN`, scan shift of both levels, and the partition port budgets of both modes at slow and fast in all four placements. The own check `tm2-wide-space`, added after dfdad40 and not part of k11's `make signoff`, passed on k11's top GDS afterwards (no marker of TM2.bR on its 114 TopMetal2 straps), and fails with 57 markers on the same straps drawn 4.0 um apart, at the places that the earlier layout was reported with. `signoff run --release` of both levels on k11's build (from a clone of commit 378b9c5, whose record still held k10's figures for the top) also gives SIGNOFF PASS (`asi_corr` 30 passed, `asi_top` 31 passed). Release 1.4.1 (commit c40a4af, layouts of the clean run k10, which repeated trial t10 byte for byte) was signed off by k10's `make signoff` and at the release bar, but its top's TopMetal2 pairs were 4.0 um apart and broke TM2.bR 57 times, which the sign-off command's DRC did not report. Release 1.4 (commit f0831b9, layouts of the clean run k9) was signed off at the release bar only: inside k9 the top failed the record alone, since k9's detailed placement had mirrored two flops differently from t10's and its top then counted 1,896 excepted endpoints against t10's 1,898. Release 1.3 (commit 24b14cb with the record of eb5a508) was signed off by the clean run k8, one uninterrupted `make signoff`, with SIGNOFF PASS at both levels and every own check passing, but on its layout a core reset reached the partitions' SRAM pins up to 2.33 ns past the next edge's setup time at slow. Release 1.2 (commit cc373bd) was signed off inside one uninterrupted `make signoff` (k5); release 1.1 (commit e601eb8) missed the minimum port budgets of `u_corr_nw`'s outputs; release 1.0 (commit b9c4709) missed skew over every sink.

Closed: the specification and plan, the reference model, the RTL of both levels at 12 lanes, the testbench, the constraints of both modes, synthesis, floorplan, power grid (with the kit's recommended TopMetal2 spacing TM2.bR, judged by the own check `tm2-wide-space`), full scan stitched by location, placement, the clock trees (the partition's with its scripted repairs, the top's H-tree on Metal5 and TopMetal1 and its balanced own tree, and the SRAM clock pins of both levels on the register tree beside their output registers), global and detailed routing, the ECO stage on the extracted layout with its register balance and second round, fill, GDS by KLayout and the hand-off views of both levels. `make ci` of commit 378b9c5 (the code of e71a1d0 but for `.ci/run`'s package list) passed in a fresh clone with an empty build: 16 steps, 21 minutes 56 s at four threads, with `PYTHON_EXE` unset as in CI. Its first attempt on this machine failed `model-check` alone, since pytest, which `.ci/run` installs, was not yet installed; after `python3 -m pip install pytest numpy klayout`, as `.ci/run` does, the second attempt passed every step.

Since RTL freeze the RTL changed in three places. `peak_tvalid`, `ring_out_valid` and `sample_tready` follow their domain's reset level as well as their registers, because from a random start the bench saw `peak_tvalid` high at 0.101 ns during a core reset (`runs/mutants.rst`). In release 1.3, clearing `CONTROL.run` stops the replay after the table in progress, which the first pass of the next table no longer counts as until its first sample (bench run `run_stop`). Also in release 1.3, the core registers of both levels take a core reset's assertion through two-stage synchronizers (bench run `reset_sram`, own check `sram-pins`), and the design's assertions are judged only while the reset pin is inactive. In release 1.4 each single-port SRAM's `A_MEN` is its request ANDed with that reset in one gate, so the enable falls in the asserting cycle however late the registers' clear moves the other pins (own check `reset-sram-timing`).

Changed after a failure was seen, and written down where it was made:
- The top's TopMetal2 straps keep 5.0 um between the VDD and VSS strap of each pair since commit dfdad40. A DRC run of commit 4cdaaba from a clean checkout, outside the sign-off command, found the 4.0 um pairs breaking the kit's recommended rule TM2.bR (item `asi_top:drc:rule/TM2.bR`; 5.0 um beside a line wider than 5.0 um over a parallel run of more than 50 um) 57 times, once on each pair at the die's centre line (1364.88 um), from y = 29.78 um up in steps of 60 um. The sign-off command's DRC runs the kit's deck with the recommended rules on and logs `Executing rule TM2.bR`, but the deck codes the rule as a separation check between TopMetal2 and its own wide part with shielding on, and the coincident edges of a wide line in both inputs shield every pair: on a hand-drawn pair 4.0 um apart the deck gives no marker, and the same separation with shielding off gives it. The own check `tm2-wide-space` (`doc/checks.rst`) runs the rule with shielding off on the values of the kit's rule file; on the top's straps written out of the grid stage it gives the same 57 markers at 4.0 um and none at 5.0 um.
- Detailed placement mirrors cells by the project's own pass (`flow/common/mirror.tcl`) since commit c40a4af. The tool's `optimize_mirroring` takes nets of equal length in an order set by object addresses, so two runs of the partition's detailed placement from the same database at the same thread count mirrored two flops of lane 6 differently, and every later stage differed (k9 against t10). The top's count of excepted endpoints, which the record holds exactly, then moved with the layout: in shift mode the reset ports' `set_max_delay` reaches the antenna diodes on the reset nets, and t10's router had put one there (`ANTENNA_29`) that k9's had not (1,898 against 1,896). The pass orders nets by length and then by name; two runs of each level's stage from t10's global placement gave t10's DEF each time, and k10 then repeated t10 byte for byte.
- In release 1.4 the ECO stage removes no buffer in its setup repair (commit 9f184e6), balances the partition's registers again on the extracted layout and then reads the extraction again (commits 9f184e6 and eefdfdd), and its second round takes the hold mend's pins from the timer (commit ae53fc3); the crossing entry for the output FIFO's merged top pointer bit takes either name (commit f0831b9). Trial t10 met each fault in turn: GRT-0703 inside `repair_timing` after it took out a hold delay, the partition's registers spread over 0.71 ns on the extracted layout, EST-0104 after the chains, a pin name with escaped brackets, and `crossings` on the register that synthesis named `read_gray[4]` (`runs/backend.rst`).
- The top's tree is balanced to the copies' mean register arrival, which the partition's views stage writes, since commit cc373bd. Its ECO stage takes delay buffers off the root of the top's tree on the extracted layout, and its tree and ECO stages repair hold to the copies' minimum port budgets. Release 1.1 (k4) balanced to the mean of the views' clock tree paths on placement estimates alone, and its top's registers came out 0.15 ns after the copies'; the minimums of `res_out_*` and `ring_out_*` of `u_corr_nw` then missed their budget by up to 0.204 ns (`doc/clock.rst`, `doc/design_review.rst` finding C2).
- The port-budget check counts min figures from each copy's early clock arrival and max figures from its late one since commit b9c4709, as the timer counts the constraints' reference pins. Until then it counted both from their mean and reported `scan_in` of `u_corr_ne` 46 ps short of its minimum in shift mode; outputs became stricter by the same amount (`doc/integration.rst`, Port budgets).
- The tap report counts a drop of up to 40 um from a branch pin to another layer as pin access since commit 8876255, and since commit ac1a81d it judges touching segments of one layer as one wire. k4's west stub leaves its tap pin by 2.3 um and then 10.9 um of Metal2, which the report judged as 10.9 um off plan before that commit (`doc/clock.rst`).
- The top's route stage repairs antennas in up to six rounds after detailed routing since commit 75250c9. With three, k4's route stopped on one scan hop at a ratio of 398 against 200.
- The clock arrival check counts every `core_clk` sink since commit c9aa342. The check before it counted register clock pins only and passed release 1.0, which misses the target over every sink (2.745 ns at slow, 1.163 ns at fast, `runs/clock_k3_every_sink.txt`).

Open:
- Repetition rests on runs, not on a check: k10 repeated t10 at eight threads from synthesis to the final database, and no CI step compares two runs. Other stages may hold orders that depend on addresses without having shown one. The top's count of excepted endpoints includes the antenna diodes that the router puts on the reset nets (shift mode), so any change that moves those diodes changes the count that the record holds exactly.
- The partition's mean register arrival that the top balances to is measured on the partition alone, with an ideal edge at its clock pin; in flat timing of k4 the copies' registers came 0.04 ns later than that mean plus the tap, so the top is balanced about 0.04 ns early against the copies, and the flow's budget figures for inputs read about 0.04 ns better than the flat check's (`doc/clock.rst`). The flat check judges the result.
- The locked cell limits (36,000 per partition, 28,000 at the top) are twice the plan's estimates of 18,000 and 14,000; the design meets them, and the difference stays listed.
- The top's power (224 mW) and IR drop count the partitions only as their views state them (estimates).
- `u_code0` of each partition drives output registers up to 272.4 um from its data pins in k11, as in k10 (257 um in release 1.2's k5), against the plan's rule of about 100 um, with +1.005 ns left on its read at slow; the other SRAMs' farthest registers are within 76.2 um (`runs/final_checks.rst`, SRAM reads of k11).
- A stricter reading of the kit's antenna deck (no credit for a diode that only a higher metal joins), run by hand on trial t10's assembled top GDS (13 minutes, every rule finished), whose objects k10's GDS repeats (`strmcmp`), flags three gates, each with two gate shapes, over the cumulative ratio of 200: 206.5 near x = 275 um, y = 1,814 um in `u_corr_nw`, 206.8 near (2,324, 1,961) um in `u_corr_ne` and 209.7 near (116, 480) um in `u_corr_sw`. All are under the 220 that may stand; the sign-off command's antenna check passes them, and they are not repaired. On release 1.4's GDS (k9) the same reading flagged five gates at 200.2 to 208.5, and on release 1.2's (k5), stopped in its last rule, one gate at 232.3 inside `u_snapshot0.u_macro` and six at 200.5 to 206.8 (`runs/final_checks.rst`). This reading was not run on k11's top GDS, whose routing differs from k10's.
- TM2.bR is judged by the own check `tm2-wide-space` alone, because the kit's deck, which the sign-off command runs, cannot find a pair under that rule (Changed after a failure, above). The sign-off command passes the item, so it stands in no pending row. Other rules of the kit's deck that are coded as two-input separations between a layer and a part of itself may have the same fault; none of them was examined.
- Weaknesses: the bench run `run_stop` places its clear by a measured list latency of 81 cycles, so a change of the sorter's or peak stream's latency would move it within its wide window; the bench cannot see when a core reset reaches the registers, so the mutant that makes a partition's registers take `rst_n` at its assertion survives the sign-off command's mutant run (the SRAM pin check fails on that case, `tests/cases/sram_pins_bad_corr`); the SRAM pin check runs at RTL with zero delays, and the layout's side rests on the `A_MEN` gate and on the kit's views, whose conditions the reset check reads but whose behaviour with `A_MEN` at 0 no simulation here shows; the bench run `sweep_ring` relies on fixed internal cycle counts of the sweep; the mutant runs have not yet drawn the sweep's `hyp_flight[1]`, whose directed run fails on a patched copy; the bench run `ring_fill` runs a core clock outside the specification.

## Build and test

Every stage is a make target, run from the repository root. Outputs go to `build/`.

| Command | Does |
|---|---|
| `make corr-synth`, `make top-synth` | synthesis of the partition and of the top |
| `make corr-synth-check` | the partition's constraints against its synthesized netlist, in every mode |
| `make corr-floorplan`, `make corr-place`, `make corr-floorplan-check` | partition floorplan, global placement and the check of both against the floorplan and scan targets |
| `make corr-cts`, `make corr-route`, `make corr-eco`, `make corr-finish`, `make corr-views` | partition clock tree, routing, ECO on the extracted layout, fill and GDS, and the hand-off views (LEF, Liberty and SPEF for each corner, netlist, SDC) |
| `make top-place`, `make top-htree`, `make top-cts`, `make top-route`, `make top-eco`, `make top-finish`, `make top-views`, `make top-taps` | the same for the top, with the H-tree, the assembled GDS and the tap arrival report |
| `make corr-sram-reads`, `make top-sram-reads` | arrival, read slack, input hold and output register distance of each SRAM clock pin on the core clock, on the final layout |
| `make corr-bench`, `make top-bench` | the testbench through the sign-off command at each level |
| `make corr-early`, `make top-early` | the sign-off command's early checks on the placed partition and the synthesized top |
| `make model-check` | the reference model's tests, and the cases regenerated to the same bytes |
| `make corr-mutants`, `make top-mutants` | mutant runs of the bench at each level |
| `make sram-pins` | the bench's runs with a monitor on every single-port SRAM's pins (`doc/checks.rst`) |
| `make reset-sram-timing` | the core reset's gate and path to every single-port SRAM's `A_MEN` on the sign-off netlists, at slow and fast (`doc/checks.rst`) |
| `make tm2-wide-space`, `make tm2-wide-space-bad` | the kit's rule TM2.bR on the top's GDS, in place of the kit's deck, whose coding of the rule finds no pair, and the check on its cases (`doc/checks.rst`) |
| `make own-checks`, `make own-checks-bad` | the project's own sign-off scripts (`doc/checks.rst`), and each of them on its bad cases |
| `make handoff` | the hand-off views of both levels in `build/handoff/` (`doc/integration.rst`) |
| `make port-budgets` | the partition port budgets against flat timing in all four placements |
| `make ci` | everything that CI runs |
| `make signoff` | every level from a clean checkout to GDS, then sign-off and the project's own scripts |

CI runs `make ci`, with the partition's bench and mutants, the top's bench and mutants and the flow to placement in three lanes side by side; the flow lane also runs the TM2.bR check on its cases. `make signoff` takes hours and runs outside CI. `THREADS` (default 8) sets the thread count of every tool.

## Tools

- `signoff`, the machine's sign-off command, which is required
- Yosys with the `read_slang` front end
- OpenROAD, with OpenSTA
- Verilator and Icarus Verilog
- KLayout, and its Python module in `$PYTHON_EXE` (default `python3`) for the TM2.bR check
- Python 3 with numpy
- the IHP SG13G2 PDK at `$PDK_ROOT` (default `/opt/pdk`)

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | the self-checking testbench |
| `model/` | Python reference model and case generator |
| `tests/cases/` | test inputs written by the project |
| `tests/fixtures/` | files taken from elsewhere |
| `constraints/` | SDC for each level and mode |
| `designs/` | design descriptions with the RTL file list of each level |
| `flow/` | synthesis and physical flow scripts |
| `signoff/` | sign-off configuration and the locked limits of each level |
| `doc/` | the plan, the interface specification, the budgets, the floorplan, the clock trees, the checks, the design review and the integration notes |
| `runs/` | table and records of the runs |
