# Trestle-ASI

Trestle-ASI is the adjacent-satellite interference identifier of the carrier-monitor ASIC, taken from RTL to GDS in IHP SG13G2 at 140 MHz. It correlates a snapshot of the composite against Doppler-compensated replicas of 32 carrier-ID spreading codes and reports the 16 peaks whose Doppler drift best matches a candidate satellite's ephemeris prediction. The top level `asi_top` holds the snapshot buffer, the hypothesis scheduler, the sorter and the register ring, around four mirrored copies of the hardened correlator partition `asi_corr`.

![Assembled top, plan view](runs/asi_top_plan.png)

The picture is the assembled top of run h4, drawn by `make top-picture` from its routed database: the four partition copies with their SRAMs, the top's six SRAMs, the top's cells in the spine between the copies, and the H-tree (feed and stubs on TopMetal1, trunk on Metal5) with its four taps at the copies' clock pins. `runs/asi_corr_routed.png` shows the routed partition (run b8) and `runs/asi_top_routed.png` the top's GDS (run h3).

## Targets and results

The figures come from the runs named in `runs/README.rst`. The partition of the clean run k1 (`make signoff` from a fresh clone of commit 073fe52) came out with the same figures as b7, and b8 is its ECO repeated with the flow of commit f9d2c22. The top figures are those of k1's top, built on the routed partition's views, and of h3 (commit 5352811) where k1's own checks had not finished. Sign-off figures are those of the `signoff` command. Flat timing, clock arrivals, hold share and utilization come from the project's own scripts (`runs/final_checks.rst`). SRAM figures at the fast corner rest on the SRAMs' only fast view (1.32 V, -55 C). The top's power and IR drop count the partitions only through their Liberty views, so they are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, setup at slow with 5% OCV and 210 ps | 7.142 ns | partition +0.054 ns in sign-off (b8's second whole run, slack 42 of 42 items); top +0.154 ns with the partition views | b8, k1 |
| hold at slow and fast, 50 ps | met | partition +0.047 ns, top +0.047 ns (fast); flat +0.153 ns (slow), +0.057 ns (fast) | k1, h3, b7 |
| every partition hop and top-to-partition path, flat, both corners | met | met: worst setup +0.217 ns (slow), worst hold +0.227 ns (fast) | b7, h3 |
| whole design, flat, slow | met | -0.004 ns on four endpoints (b7's partition path in each copy); not yet run on b8 | b7, h3 |
| sample clock, ring clock, scan shift | 25, 40, 25 MHz | met in both modes at both levels | k1, h3 |
| H-tree on Metal5 and TopMetal1 | trunk Metal5, feed and stubs TopMetal1 | met in trial h4 (no branch wire off its layer); h3 had feed and stubs on Metal4 | h4 |
| tap arrivals of the H-tree | within 150 ps | 5 ps at slow, 1 ps at fast | h3 |
| clock skew over every core register, flat | at most 0.6 ns | 0.449 ns at slow, 0.201 ns at fast | b7, h3 |
| insertion delay | at most 5.1 ns | 4.03 ns at slow, 1.74 ns at fast | b7, h3 |
| core cycles per pass, sustained | at most 2,048 | 2,048 | bench run workload |
| lanes per partition | 12 to 18, nearest 18,000 cells | 12 | first synthesis |
| cells per partition | 18,000 planned | 27,975 synthesized (8,701 flops), 41,312 placed and routed | k1 |
| partition outline | 1,800,000 um2 at most | 1,799,649 um2 | k1 |
| partition utilization at RTL freeze | 56% +/- 3 | 55.9% at the floorplan (58.9% placed, 67.9% routed) | b7 |
| channel width, channels plain | at most 40 um | 39.84 um; only port and repair buffers stand in them at placement | h3, h5 |
| static IR drop | 1.0% top, 2.0% partition | partition 0.072% (0.86 mV); top passed in sign-off, fed at its TopMetal2 strap ends (an estimate) | k1, h3 |
| hold buffers | under 10% of cell area | partition 4.86%, top 4.15% | b7, h3 |
| DRC, LVS | clean, no waiver | clean at both levels | k1, h3 |
| testbench at RTL and gate level, resets from a random start | passes | every run passes at both levels (k1); with the reset checks judged from the assertion, 28 random-start RTL runs and the partition's 16 gate runs pass | k1, commit e9c075a |
| mutants | 26 of 30, 14 of 20 | partition 29 of 30 and 19 of 20, top 29 of 30 and 17 of 20 | runs m5, m6 |
| coverage | 90% of lines and branches | partition 100% and 98.3%, top 99.6% and 98.9% | bench runs at commit 6ac7994 |
| sign-off | SIGNOFF PASS at both levels | not reached: see below | |

## Closed and open

Closed: the specification and plan, the reference model, the RTL of both levels at 12 lanes, the testbench, the constraints of both modes, synthesis, floorplan, power grid, full scan stitched by location, placement, the partition's clock tree with its scripted repairs and the top's H-tree and balanced own tree, global and detailed routing of both levels, the ECO stage on the extracted layout, fill, GDS by KLayout and the hand-off views. The clean run k1 rebuilt both levels from a fresh clone in one `make signoff`. The partition's sign-off run of k1 passes every check but slack, and b8's ECO closes that slack: its second whole sign-off run passes slack (42 of 42 items, setup +0.054 ns at slow, hold +0.047 ns at fast); that run had not reached its verdict (DRC) when this was written. The top's macros item passes on the routed partition's views (k1). Tap arrivals, flat skew and insertion, flat timing on every hop, hold share, utilization at the floorplan, scan shift through every chain and the four-state reset simulation pass.

Since RTL freeze the top's RTL changed once: `peak_tvalid`, `ring_out_valid` and `sample_tready` now follow their domain's reset level as well as their registers. From a random start the bench saw `peak_tvalid` high at 0.101 ns during a core reset, because a synchronized reset that starts low never fires the registers' asynchronous clears in simulation (`runs/mutants.rst`). The partition's RTL is unchanged.

Open, each in `signoff/pending` with its figure:
- The top has not been signed off on b8's views with the latest flow (H-tree guides, channel blockages, the RTL change above): run h5 was still being built at the end of this record. The top waits on the partition's whole run (check levels).
- Flat timing of the whole design at slow was last run on b7 and h3 (-0.004 ns on the partition path that b8 closes).
- Partition port budgets: `rst_n` arrives 3.443 ns after the copy's mean clock against its 2.5 ns budget, and the functional scan budgets miss; the flat paths meet.
- The top's power (224 mW) and IR drop count the partitions only as their views state them (estimates).
- CI took 24.4 minutes in one measurement on a loaded machine, above the 20-minute aim.
- `make handoff` has been run through its own rules and bad cases, not yet inside a whole `make signoff`.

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
| `make own-checks`, `make own-checks-bad` | the project's own sign-off scripts (`doc/checks.rst`), and each of them on its bad cases |
| `make handoff` | the hand-off views of both levels in `build/handoff/` (`doc/integration.rst`) |
| `make port-budgets` | the partition port budgets against flat timing in all four placements |
| `make ci` | everything that CI runs |
| `make signoff` | every level from a clean checkout to GDS, then sign-off and the project's own scripts |

CI runs `make ci`, with the partition's bench and mutants, the top's bench and mutants and the flow to placement in three lanes side by side. `make signoff` takes hours and runs outside CI. `THREADS` (default 8) sets the thread count of every tool.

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
| `doc/` | the plan, the interface specification, the budgets, the floorplan, the clock trees, the checks, the design review and the integration notes |
| `runs/` | table and records of the runs |
