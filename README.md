# Trestle-ASI

Trestle-ASI is the adjacent-satellite interference identifier of the carrier-monitor ASIC, taken from RTL to GDS in IHP SG13G2 at 140 MHz. It correlates a snapshot of the composite against Doppler-compensated replicas of 32 carrier-ID spreading codes and reports the 16 peaks whose Doppler drift best matches a candidate satellite's ephemeris prediction. The top level `asi_top` holds the snapshot buffer, the hypothesis scheduler, the sorter and the register ring, around four mirrored copies of the hardened correlator partition `asi_corr`.

![Routed correlator partition](runs/asi_corr_routed.png)

The picture is the routed partition (run b7), south-west frame: code SRAM 0 along the south edge, code SRAM 1 along the west edge, the non-coherent store along the channel edge, lanes in between. `runs/asi_top_routed.png` shows the assembled top.

## Targets and results

Figures come from the runs named in `runs/README.rst`, built from commit 5352811: the partition b7 and the top h3, both routed to GDS, and the whole sign-off runs of both levels. Sign-off figures are those of the `signoff` command; flat timing, clock arrivals, hold share and utilization come from the project's own scripts (`runs/final_checks.rst`). SRAM figures at the fast corner rest on the SRAMs' only fast view (1.32 V, -55 C). The top's power and IR drop count the partitions only as their Liberty views state them, so they are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, setup at slow with 5% OCV and 210 ps | 7.142 ns | partition -0.004 ns on one endpoint; top +0.216 ns with the partition views; flat -0.004 ns (the partition's path in each copy) | b7, h3 |
| hold at slow and fast, 50 ps | met | partition +0.047 ns, top +0.065 ns (fast); flat +0.153 ns (slow), +0.057 ns (fast) | b7, h3 |
| every partition hop and top-to-partition path, flat, both corners | met | met: worst setup +0.217 ns (slow), worst hold +0.227 ns (fast) | b7, h3 |
| sample clock, ring clock, scan shift | 25, 40, 25 MHz | met in both modes at both levels | b7, h3 |
| tap arrivals of the H-tree | within 150 ps | 5 ps at slow, 1 ps at fast | h3 |
| clock skew over every core register, flat | at most 0.6 ns | 0.449 ns at slow, 0.201 ns at fast | b7, h3 |
| insertion delay | at most 5.1 ns | 4.03 ns at slow, 1.74 ns at fast | b7, h3 |
| core cycles per pass, sustained | at most 2,048 | 2,048 | bench run workload |
| lanes per partition | 12 to 18, nearest 18,000 cells | 12 | first synthesis |
| cells per partition | 18,000 planned | 27,975 synthesized (8,701 flops), 41,312 placed and routed | s5, b7 |
| partition utilization | 56%, cells and SRAMs over the core | 55.9% at the floorplan, 59% placed, 67.9% routed | b7 |
| channel width | at most 40 um | 39.84 um | h3 |
| static IR drop | 1.0% top, 2.0% partition | partition 0.072% (0.86 mV); top passed in sign-off, fed at its TopMetal2 strap ends, with the partitions' power from their own run (an estimate) | b7, h3 |
| hold buffers | under 10% of cell area | partition 4.86%, top 4.15% | b7, h3 |
| DRC, LVS | clean, no waiver | clean at both levels (the top with the partition signed off for DRC and LVS by its own run) | b7, h3 |
| testbench at RTL | passes | every run passes at both levels | sign-off runs |
| mutants | 26 of 30, 14 of 20 | partition 29 of 30 and 19 of 20; top passed with five survivors | sign-off runs of b7 and h3 |
| coverage | 90% of lines and branches | partition 100% and 98.3%; top passed | sign-off runs of b7 and h3 |
| sign-off | SIGNOFF PASS at both levels | not reached: see below | |

## Closed and open

Closed: the specification and plan, the reference model, the RTL of both levels at 12 lanes (frozen at commit 4e7e674, see `doc/plan.rst`), the testbench, the constraints of both modes, synthesis, floorplan, power grid, full scan stitched by location, placement, the partition's clock tree with its scripted repairs (fanout, leaf placement, clock slew, branch balance) and the top's H-tree and balanced own tree, global and detailed routing of both levels, the ECO stage on the extracted layout, fill, GDS by KLayout and the hand-off views (`make corr-views`, `make top-views`). The whole sign-off run of the partition passes every check but slack, DRC, LVS, electrical and clocks included. At the top every check passes but macros and levels. The tap arrivals, flat skew and insertion, flat timing on every hop, hold share, scan shift through every chain of both routed levels and the four-state reset simulation pass. Coverage runs in CI.

Open, each in `signoff/pending` with its figure:
- Partition setup at slow: -0.004 ns on one endpoint (`u_fetch.visit[0]_reg` to a lane's `active_request_reg`). The path passes an `sg13g2_o21ai_1`, which has no larger size, driving 116 fF to loads 370 um away, and repair could not buffer its net. A buffer at the driver in another ECO round is the fix, and it has not been run. Flat timing of the whole design at slow fails on this path in each copy.
- The top's database carries the placement-stage abstract of the partition, whose obstructions end 1.1 um short of the routed partition's (check macros). The flow now floorplans the top on the routed partition's views, and that change has not been run.
- Partition utilization after routing, 67.9% against 56% +/- 3. The outline is sized at 56% from the synthesized cells, and the tree, hold and repair buffers add 12 points. The target is a floorplan figure (55.9% at the floorplan), and the check compares it with the routed design.
- The top's sign-off waits on the partition's (check levels).
- The top's power (224 mW) and IR drop count the partitions only as their own runs and views state them.
- The H-tree's vertical branches (feed and stubs) run on Metal4 and the trunk on Metal5, where the plan put the vertical branches on TopMetal1. Between the straps TopMetal1 had too few tracks for the double-width rule (run h2).
- `make signoff` has not been run from a clean checkout in one go. Every stage of b7 and h3 was built on an empty build folder by the separate make targets.

The design is not signed off.

## Build and test

Every stage is a make target, run from the repository root. Outputs go to `build/`.

| Command | Does |
|---|---|
| `make corr-synth`, `make top-synth` | synthesis of the partition and of the top |
| `make corr-synth-check` | the partition's constraints against its synthesized netlist, in every mode |
| `make corr-floorplan`, `make corr-place`, `make corr-floorplan-check` | partition floorplan, global placement and the check of both against the floorplan and scan targets |
| `make corr-cts`, `make corr-route`, `make corr-eco`, `make corr-finish`, `make corr-views` | partition clock tree, routing, ECO on the extracted layout, fill and GDS, and the hand-off views (LEF, Liberty and SPEF for each corner, netlist, SDC) |
| `make top-place`, `make top-htree`, `make top-cts`, `make top-route`, `make top-eco`, `make top-finish`, `make top-views`, `make top-taps` | the same for the top, with the H-tree, the assembled GDS and the tap arrival report |
| `make corr-bench`, `make top-bench` | the testbench through the sign-off command at each level |
| `make corr-early`, `make top-early` | the sign-off command's early checks on the placed partition and the synthesized top |
| `make model-check` | the reference model's tests, and the cases regenerated to the same bytes |
| `make corr-mutants`, `make top-mutants` | mutant runs of the bench at each level |
| `make own-checks` | the project's own sign-off scripts (`doc/checks.rst`) |
| `make ci` | everything that CI runs |
| `make signoff` | every level from a clean checkout to GDS, then sign-off and the project's own scripts |

CI runs `make ci`. `make signoff` takes hours and runs outside CI. `THREADS` (default 4) sets the thread count of every tool.

## Tools

- `signoff`, the machine's sign-off command, which is required
- Yosys with the `read_slang` front end
- OpenROAD, with OpenSTA
- Verilator and Icarus Verilog
- KLayout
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
| `doc/` | the plan, the interface specification, the budgets, the floorplan and the design review |
| `runs/` | table and records of the runs |
