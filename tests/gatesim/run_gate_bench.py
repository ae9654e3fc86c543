#!/usr/bin/env python3
"""Bench runs on the final netlist"""

import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "common"))
from checks import CheckError, Steps  # noqa: E402
from activity import read_models, write_activity_files  # noqa: E402

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
RESULTS = ROOT / "build" / "flow" / "results" / "asap7" / "isernia_ecc" / "base"
BUILD = ROOT / "build" / "gatesim"
CELL_MODELS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "verilog" / "stdcell"
# The kit's sequential models are primitives that Verilator cannot build, so the two sequential
# cells of the netlist come from sequential_cells.sv instead.
CELL_FILES = [
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "empty.v",
]
SEQUENTIAL = {"SDFHx1_ASAP7_75t_R", "ICGx1_ASAP7_75t_R"}
TESTS = ["workload", "clean", "failed_device", "random16", "marked_errors", "credits", "patrol",
         "learning", "registers", "resets", "contexts", "patrol_log_first"]
# Random start values from two seeds, and all ones
STARTS = [("seed1", ["+verilator+rand+reset+2", "+verilator+seed+1"]),
          ("seed2", ["+verilator+rand+reset+2", "+verilator+seed+2"]),
          ("ones", ["+verilator+rand+reset+1"])]
BUILD_TIMEOUT = 1800
RUN_TIMEOUT = 1800
# The workload's measured window, in cycles after its first return
WINDOW = (1000, 9000)


STEPS = Steps("run_gate_bench")
log = STEPS.log
run = STEPS.run


def write_simulation_netlist(source, target):
    """Map every LVT and SLVT master to its RVT twin, whose Verilog model has the same logic."""
    text = source.read_text()
    masters = set(re.findall(r"^\s*([A-Za-z_]\w*_ASAP7_75t_(?:R|L|SL))\s", text, re.M))
    mapped = {re.sub(r"_(L|SL)$", "_R", name) for name in masters}
    sequential = {name for name in mapped if re.match(r"(S?DFF|SDF|ICG|DHL|DLL|ASYNC)", name)}
    if sequential - SEQUENTIAL:
        raise CheckError(f"no model for {', '.join(sorted(sequential - SEQUENTIAL))}")
    target.write_text(re.sub(r"^(\s*[A-Za-z_]\w*?)_ASAP7_75t_(?:L|SL)(\s)", r"\1_ASAP7_75t_R\2", text, flags=re.M))
    log(f"{len(masters)} masters, sequential: {', '.join(sorted(sequential))}")


def record_activity(bench, start, plusargs, first_return, target):
    """Run the workload again with the netlist dumped over its measured window."""
    from_cycle = first_return + WINDOW[0]
    to_cycle = first_return + WINDOW[1]
    result = run([bench, "+test=workload", "+period_ns=0.889", *plusargs, f"+activity_from={from_cycle}",
                  f"+activity_to={to_cycle}", f"+activity_file={target}"], RUN_TIMEOUT,
                 cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    lines = result.stdout.splitlines()
    mark = next((re.match(r"ACTIVITY cycles (\d+) to (\d+), (\d+) to (\d+) ps, (\d+) changes, (\d+) errors, "
                          r"(\d+) output mismatches", line)
                 for line in lines if line.startswith("ACTIVITY")), None)
    if result.returncode or "BENCH PASS" not in lines:
        first_error = next((line for line in lines if line.startswith("ERROR")), "no BENCH PASS")
        raise CheckError(f"workload with the dump from {start} failed: {first_error}")
    if not mark or (int(mark.group(1)), int(mark.group(2))) != (from_cycle, to_cycle):
        raise CheckError("the dump did not cover the window")
    if int(mark.group(6)):
        raise CheckError(f"{mark.group(6)} bench errors inside the window")
    if int(mark.group(7)):
        raise CheckError(f"the sampler's outputs differ from the netlist's {mark.group(7)} times")
    from_ps, to_ps = int(mark.group(3)), int(mark.group(4))
    window = {"test": "workload", "start": start, "plusargs": plusargs, "first_return": first_return,
              "from_cycle": from_cycle, "to_cycle": to_cycle, "from_ps": from_ps, "to_ps": to_ps,
              "changes": int(mark.group(5)), "scope": "isernia_ecc"}
    target.with_suffix(".json").write_text(json.dumps(window, indent=2) + "\n")
    log(f"activity {target}: workload from {start}, cycles {from_cycle} to {to_cycle}, "
        f"{(to_ps - from_ps) / 1000:.3f} ns, {int(mark.group(5))} value changes, {target.stat().st_size >> 20} MB")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="?", type=Path, default=RESULTS / "6_final.v")
    parser.add_argument("--tests", default=",".join(TESTS))
    parser.add_argument("--starts", default=",".join(name for name, _ in STARTS))
    parser.add_argument("--build", type=Path, default=BUILD, help="work folder")
    parser.add_argument("--bench", type=Path, default=ROOT / "tb", help="testbench folder")
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl", help="RTL folder of the field package")
    parser.add_argument("--jobs", type=int, default=4, help="Verilator build threads")
    parser.add_argument("--activity", type=Path,
                        help="also dump the netlist's activity over the workload's measured window to this VCD")
    parser.add_argument("--activity-start", default="seed1", help="start of the run that is dumped")
    arguments = parser.parse_args()
    started = time.time()
    failures = []
    build = arguments.build.resolve()
    first_returns = {}
    try:
        if not arguments.netlist.is_file():
            raise CheckError(f"{arguments.netlist} is missing")
        if arguments.activity and ("workload" not in arguments.tests.split(",")
                                   or arguments.activity_start not in arguments.starts.split(",")):
            raise CheckError(f"the dump needs the workload run from {arguments.activity_start} in the list")
        log(f"netlist {arguments.netlist}, testbench {arguments.bench}")
        build.mkdir(parents=True, exist_ok=True)
        netlist = build / "netlist_rvt.v"
        write_simulation_netlist(arguments.netlist, netlist)

        # Build the bench on the netlist
        models = [CELL_MODELS / name for name in CELL_FILES]
        missing = [str(path) for path in models if not path.is_file()]
        if missing:
            raise CheckError(f"missing cell models: {', '.join(missing)}")
        # With a dump, the bench sits under activity_window, which samples every net of the netlist.
        # Verilator's own tracing stops with an internal error in V3Localize on this bench and netlist.
        objects = build / ("obj_activity" if arguments.activity else "obj")
        bench = objects / "bench"
        bench.unlink(missing_ok=True)
        top = ["--top-module", "isernia_ecc_tb"]
        if arguments.activity:
            target = arguments.activity.resolve()
            target.parent.mkdir(parents=True, exist_ok=True)
            target.with_suffix(".json").unlink(missing_ok=True)
            sampler = write_activity_files(netlist, read_models(models), build, target)
            log(f"activity sampler: {sampler['read']} nets read, {sampler['computed']} computed from them, "
                f"{sampler['floating']} without driver, {sampler['gates']} clock gates, {sampler['pins']} pins")
            top = ["--top-module", "activity_window", f"-I{build}", HERE / "activity_window.sv"]
        jobs = str(arguments.jobs)
        command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
                   "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-Wno-SPECIFYIGN",
                   "--x-initial", "unique", "--x-assign", "unique", *top,
                   "-Mdir", objects, "-o", "bench", "-j", jobs, "--output-groups", jobs,
                   "--output-split-cfuncs", "1000", "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1",
                   f"-I{arguments.bench}", netlist, HERE / "sequential_cells.sv", *models,
                   *sorted((arguments.bench / "models").glob("fakeram7_*.sv")),
                   arguments.rtl / "isernia_gf_pkg.sv", arguments.bench / "isernia_rs_pkg.sv",
                   arguments.bench / "isernia_ecc_tb.sv"]
        built = run(command, BUILD_TIMEOUT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in built.stdout.splitlines():
            if line.startswith("%Error"):
                print(line)
        if built.returncode or not bench.is_file():
            raise CheckError("verilator failed")

        # Run every test from every start
        starts = dict(STARTS)
        for test in arguments.tests.split(","):
            for start in arguments.starts.split(","):
                if start not in starts:
                    raise CheckError(f"unknown start {start}")
                result = run([bench, f"+test={test}", "+period_ns=0.889", *starts[start]], RUN_TIMEOUT,
                             cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
                lines = result.stdout.splitlines()
                figures = " ".join(line.split(None, 1)[1] for line in lines if line.startswith("FIGURE "))
                passed = result.returncode == 0 and "BENCH PASS" in lines
                first_error = next((line for line in lines if line.startswith("ERROR")), "no BENCH PASS")
                log(f"{test} from {start}: {'PASS' if passed else 'FAIL'}"
                    + (f" ({figures})" if figures else "") + ("" if passed else f", {first_error}"))
                if not passed:
                    failures.append(f"{test}/{start}")
                for line in lines:
                    found = re.search(rf"lines in cycles {WINDOW[0]} to {WINDOW[1]} after the first return at (\d+)", line)
                    if found and test == "workload":
                        first_returns[start] = int(found.group(1))

        # Dump the workload's window
        if arguments.activity:
            start = arguments.activity_start
            if f"workload/{start}" in failures or start not in first_returns:
                raise CheckError(f"no passing workload run from {start} to take the window from")
            record_activity(bench, start, starts[start], first_returns[start], target)
    except CheckError as error:
        log(f"error: {error}")
        failures.append("setup")
    log(f"{time.time() - started:.0f} s")
    if failures:
        log(f"FAIL: {', '.join(failures)}")
        return 1
    log("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
