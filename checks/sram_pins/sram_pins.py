#!/usr/bin/env python3
"""The testbench's runs in Verilator with a monitor on every single-port SRAM: no pin moves between clock edges."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"

# The kit's behavioral models run on their own clock edges, and the bench starts every register
# at a random value, as the sign-off command's bench build does.
VERILATOR_FLAGS = ["--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL",
                   "-DUNIT_DELAY=", "--x-initial", "unique", "--x-assign", "unique"]


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def sram_models(macros):
    folder = PDK / "sg13g2_sram/verilog"
    models = [folder / f"{name}.v" for name in macros if name.startswith("RM_IHPSG13_")]
    if any("_1P_" in model.name for model in models):
        models.append(folder / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    if any("_2P_" in model.name for model in models):
        models.append(folder / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
    return models


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json", help="design description with the RTL and bench files")
    parser.add_argument("--out", default="build/checks/sram_pins")
    parser.add_argument("--monitors", type=int, required=True, help="single-port SRAMs in the design")
    parser.add_argument("--runs", nargs="*", help="bench runs (test names); default every run of the design")
    parser.add_argument("--period", type=float, default=7.142, help="core_clk period in ns")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each run")
    parser.add_argument("--jobs", type=int, default=int(os.environ.get("THREADS", "4")))
    args = parser.parse_args()

    if not shutil.which("verilator"):
        fail("verilator is not installed")
    design_path = Path(args.design)
    if not design_path.is_file():
        fail(f"no design description {design_path}")
    design = json.loads(design_path.read_text())
    bench = design.get("bench", {})
    rtl = [ROOT / name for name in design.get("files", [])]
    tb = [ROOT / name for name in bench.get("files", [])]
    if not rtl or not tb:
        fail(f"{design_path} lists no RTL or no bench files")
    runs = args.runs or [re.sub(r"^\+test=", "", entry) for entry in bench.get("plusargs", [])]
    if not runs:
        fail(f"{design_path} lists no bench runs")
    models = sram_models(design.get("macros", [])) + [ROOT / "checks/scan_shift/clock_gates.v"]
    sources = models + rtl + tb + [HERE / "sram_pins.sv"]
    for path in sources:
        if not path.is_file():
            fail(f"missing {path}")

    out = Path(args.out).resolve()
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    command = ["verilator", *VERILATOR_FLAGS, "-j", str(args.jobs), "--Mdir", str(out / "obj"),
               "--top-module", "sram_pins_top", "-o", "bench", f"-I{ROOT / 'tb'}", f"-I{ROOT / 'rtl'}",
               *map(str, sources)]
    build = subprocess.run(command, capture_output=True, text=True, timeout=1800, cwd=ROOT)
    (out / "build.log").write_text(" ".join(command) + "\n" + build.stdout + build.stderr)
    binary = out / "obj/bench"
    if build.returncode != 0 or not binary.exists():
        fail(f"verilator stopped (exit {build.returncode}); see {out / 'build.log'}")

    # each run from the project's root, as the bench expects
    failures = []
    print(f"{'run':<14}{'monitors':>10}{'sim time':>14}  verdict")
    for run in runs:
        log_path = out / f"{run}.log"
        try:
            result = subprocess.run([str(binary), "+verilator+seed+1", f"+test={run}", f"+period_ns={args.period}"],
                                    capture_output=True, text=True, timeout=args.timeout, cwd=ROOT)
            log = result.stdout + result.stderr
            code = result.returncode
        except subprocess.TimeoutExpired:
            log, code = "", None
        log_path.write_text(log)
        watched = len(re.findall(r"^SRAM PINS WATCHED ", log, re.M))
        faults = re.findall(r"^BENCH FAIL (.*)$", log, re.M)
        lines = [line for line in log.splitlines() if line.strip()]
        finish = re.search(r"\$finish at (\S+);", log)
        if code is None:
            verdict = f"ran past {args.timeout} s"
        elif faults:
            verdict = faults[0]
        elif watched != args.monitors:
            verdict = f"{watched} SRAM monitors bound, {args.monitors} expected"
        elif code != 0 or not any(line.strip() == "BENCH PASS" for line in lines[-8:]):
            verdict = f"no BENCH PASS (exit {code})"
        else:
            verdict = "pass"
        print(f"{run:<14}{watched:>10}{finish.group(1) if finish else '-':>14}  {verdict}")
        if verdict != "pass":
            failures.append(f"{run}: {verdict}")
    if failures:
        fail(f"{len(failures)} of {len(runs)} runs: " + "; ".join(failures) + f"; logs in {out}")
    print(f"PASS: {len(runs)} runs, every pin of {args.monitors} single-port SRAMs moved only within 0.5 ns of its clock edge, logs in {out}")


if __name__ == "__main__":
    main()
