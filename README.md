# Trestle-ASI

Trestle-ASI is the adjacent-satellite interference identifier of the carrier-monitor ASIC, taken from RTL to GDS in IHP SG13G2 at 140 MHz. It correlates a snapshot of the composite against Doppler-compensated replicas of 32 carrier-ID spreading codes and reports the 16 peaks whose Doppler drift best matches a candidate satellite's ephemeris prediction. The top level `asi_top` holds the snapshot buffer, the hypothesis scheduler, the sorter and the register ring, around four mirrored copies of the hardened correlator partition `asi_corr`.

![Assembled top, plan view](runs/asi_top_plan.png)

The picture is the assembled top of run h6, drawn by `make top-picture` from its final database: the four partition copies with their SRAMs, the top's six SRAMs, the top's cells in the spine between the copies, and the H-tree (feed and stubs on TopMetal1, trunk on Metal5) with its four taps at the copies' clock pins. `runs/asi_corr_routed.png` shows the routed partition (run b8) and `runs/asi_top_routed.png` the top's GDS (run h6).

## Targets and results

The figures come from the runs named in `runs/README.rst`. The partition is run b8, whose views, netlist and DEF are byte-identical to those of the clean run k2 (`make signoff` from a fresh clone of commit 01362f7). The top is run h6, built with the flow of commit 5925eae on b8's views, and signed off from a working tree of commit c7fd28c. Sign-off figures are those of the `signoff` command. Flat timing, clock arrivals, port budgets, hold share and utilization come from the project's own scripts on b8 and h6 (`runs/final_checks.rst`). SRAM figures at the fast corner rest on the SRAMs' only fast view (1.32 V, -55 C). The top's power and IR drop count the partitions only through their Liberty views, so they are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, setup at slow with 5% OCV and 210 ps | 7.142 ns | partition +0.054 ns, top +0.054 ns with the partition views, whole design flat +0.054 ns | b8, h6 |
| hold at slow and fast, 50 ps | met | partition +0.047 ns, top +0.070 ns (fast); whole design flat +0.150 ns (slow), +0.060 ns (fast) | b8, h6 |
| every partition hop and top-to-partition path, flat, both corners | met | met: worst setup +0.938 ns (slow), worst hold +0.268 ns (fast) | b8, h6 |
| sample clock, ring clock, scan shift | 25, 40, 25 MHz | met in both modes at both levels | b8, h6 |
| H-tree on Metal5 and TopMetal1 | trunk Metal5, feed and stubs TopMetal1 | met; the feed reaches the root's input by 28.5 um of Metal4 (pin access) | h6 |
| tap arrivals of the H-tree | within 150 ps | 15 ps at slow, 7 ps at fast | h6 |
| clock skew over every core register, flat | at most 0.6 ns | 0.461 ns at slow, 0.204 ns at fast | b8, h6 |
| insertion delay | at most 5.1 ns | 3.97 ns at slow, 1.66 ns at fast | b8, h6 |
| partition port budgets in all four placements | one set that holds | met in both modes at slow and fast; least margin 32 ps (`ring_out_*` minimum of `u_corr_nw`, fast) | b8, h6 (check of b9c4709) |
| core cycles per pass, sustained | at most 2,048 | 2,048 | bench run workload |
| lanes per partition | 12 to 18, nearest 18,000 cells | 12 | first synthesis |
| cells per partition | 18,000 planned | 27,975 synthesized (8,701 flops), 41,326 placed and routed | b8 |
| partition outline | 1,800,000 um2 at most | 1,799,649 um2 | b8 |
| top outline | 9,401,000 um2 at most | 9,400,147 um2 | h6 |
| partition utilization at RTL freeze | 56% +/- 3 | 55.9% at the floorplan (58.9% placed, 67.9% routed) | b8 |
| channel width, channels plain | at most 40 um | 39.84 um; only port and repair buffers stand in them at placement | h6 |
| static IR drop | 1.0% top, 2.0% partition | partition 0.072% (0.86 mV), top 0.137% (1.64 mV, an estimate) | b8, h6 |
| hold buffers | under 10% of cell area | partition 4.86%, top 3.69% | b8, h6 |
| DRC, LVS | clean, no waiver | clean at both levels | b8, h6 |
| testbench at RTL and gate level, resets from a random start | passes | every run passes at both levels | b8, h6 |
| mutants | 26 of 30, 14 of 20 | partition 29 of 30 and 19 of 20, top 29 of 30 and 18 of 20 | b8, h6 |
| coverage | 90% of lines and branches | partition 100% and 98.3%, top 99.6% and 98.9% | b8, h6 |
| power in the sustained workload | reported | partition 49.3 mW, top 224.1 mW with the partitions' views (an estimate) | b8, h6 |
| sign-off | SIGNOFF PASS at both levels | partition PASS (clean run k2, and a `--release` run on b8); top PASS on h6's layout (a whole run and a `--release` run from commit c7fd28c, outside `make signoff`) | k2, b8, h6 |

## Closed and open

Closed: the specification and plan, the reference model, the RTL of both levels at 12 lanes, the testbench, the constraints of both modes, synthesis, floorplan, power grid, full scan stitched by location, placement, the clock trees (the partition's with its scripted repairs, the top's H-tree on Metal5 and TopMetal1 and its balanced own tree), global and detailed routing, the ECO stage on the extracted layout, fill, GDS by KLayout and the hand-off views of both levels (`make handoff` passes on b8 and h6). CI passed in 914 s on the landing of commit 2f4744c, and `make ci` from a fresh clone of commit 102ca95 (with the new bench run `sweep_ring`) passed in 14.6 minutes on an otherwise idle machine, within the 20-minute aim.

The partition is signed off from a clean checkout: the clean run k2 (`make signoff` from a fresh clone of commit 01362f7) gives SIGNOFF PASS for `asi_corr`, with a layout byte-identical to b8's, and a `signoff run --release` on b8 passes as well. The top is signed off on its own: a whole `signoff run` of h6's layout, built on b8's views, from a working tree of commit c7fd28c gives SIGNOFF PASS for `asi_top` (levels included, record renewed), a `--release` run of it passes too, and `make handoff` passes on both. The release runs are trials of the bars, not a release. Flat timing meets at both corners on every hop and on the whole design, and the taps, skew, insertion, hold share, utilization at the floorplan, channels, scan shift through every chain and the four-state reset simulation pass on b8 and h6. Every port budget of both modes holds in all four placements, `rst_n` among them since the top's repair holds it to its budget (`flow/top/budgets.tcl`).

Since RTL freeze the top's RTL changed once: `peak_tvalid`, `ring_out_valid` and `sample_tready` follow their domain's reset level as well as their registers, because from a random start the bench saw `peak_tvalid` high at 0.101 ns during a core reset (`runs/mutants.rst`). The partition's RTL is unchanged.

Open:
- The top has not been signed off inside one whole `make signoff` from a clean checkout. k2's top was stopped at detailed routing, because its commit lacks the reset budget and its tap report counted the feed's 28.5 um pin access on Metal4 as off plan. The top of the current flow on the clean partition is h6, built outside `make signoff`. The next clean run must repeat both levels in one `make signoff`.
- The port budgets hold in both modes since commit b9c4709, whose check counts min figures from each copy's early clock arrival and max figures from its late one, as the timer counts the constraints' reference pins. The check until then counted both from the mean of the two and reported `scan_in` of `u_corr_ne` 46 ps short of its minimum in shift mode. The check was changed after that miss was seen (`doc/integration.rst`, Port budgets); outputs became stricter by the same amount.
- Release 1.0 is not made, since no clean run has yet signed off both levels with every own check passing.
- The top's power (224 mW) and IR drop count the partitions only as their views state them (estimates).

The design is not signed off as a whole: the partition is, and the top's sign-off is from a run outside `make signoff`.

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
