#!/usr/bin/env python3
"""Four-state reset test"""

import argparse
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
CELL_MODELS = Path("/opt/orfs/flow/platforms/asap7/verilog/stdcell")
CELL_FILES = [
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "empty.v",
]
COMPILE_TIMEOUT = 900
SIMULATION_TIMEOUT = 900


def log(message):
    print(f"run_four_state_test: {message}", flush=True)


def fail(message):
    log(f"error: {message}")
    sys.exit("run_four_state_test: FAIL")


def run(command, timeout, **options):
    log(" ".join(str(part) for part in command))
    try:
        return subprocess.run(command, check=False, timeout=timeout, cwd=ROOT, **options)
    except subprocess.TimeoutExpired:
        fail(f"{Path(command[0]).name} timed out after {timeout} s")


def rtl_sources():
    package = ROOT / "rtl" / "isernia_gf_pkg.sv"
    others = sorted(path for path in (ROOT / "rtl").glob("*.sv") if path != package)
    return [package, *others, *sorted((ROOT / "tb" / "models").glob("*.sv"))]


def netlist_sources(netlist, build):
    # Map the LVT and SLVT cells onto the kit's RVT models, which have the same logic.
    copy = build / "netlist_rvt.v"
    master = re.compile(r"^(\s*[A-Za-z_]\w*?)_ASAP7_75t_(?:L|SL)(\s)", re.M)
    copy.write_text(master.sub(r"\1_ASAP7_75t_R\2", netlist.read_text()))
    macros = sorted((ROOT / "tb" / "models").glob("fakeram7_*.sv"))
    return [copy, *[CELL_MODELS / name for name in CELL_FILES], *macros]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, help="simulate this gate-level netlist instead of the RTL")
    parser.add_argument("--bench", type=Path, default=HERE / "four_state_bench.sv")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "dft" / "four_state")
    parser.add_argument("--scan-out", choices=("tied", "stitched"),
                        help="'tied' before scan insertion (the RTL, which allows nothing else, and the "
                             "synthesized netlist): scan_out must be 0; 'stitched' after it: scan_out "
                             "must be known. A netlist needs one of them.")
    arguments = parser.parse_args()
    if arguments.netlist is None:
        if arguments.scan_out == "stitched":
            parser.error("the RTL's scan outputs are tied low, so --scan-out stitched needs --netlist")
        arguments.scan_out = "tied"
    elif arguments.scan_out is None:
        parser.error("--netlist needs --scan-out tied or --scan-out stitched")

    build = arguments.build.resolve()
    build.mkdir(parents=True, exist_ok=True)
    began = time.monotonic()
    bench = arguments.bench.resolve()
    if not bench.is_file():
        fail(f"no bench at {bench}")

    # Collect the design
    if arguments.netlist:
        source = arguments.netlist.resolve()
        if not source.is_file():
            fail(f"no netlist at {source}")
        netlist = build / "netlist.v"
        shutil.copyfile(source, netlist)
        log(f"netlist {source} ({time.ctime(source.stat().st_mtime)})")
        sources = netlist_sources(netlist, build)
    else:
        log("RTL")
        sources = rtl_sources()

    # Compile
    image = build / "four_state_bench.vvp"
    image.unlink(missing_ok=True)
    compiled = run(["iverilog", "-g2012", "-s", "four_state_bench", "-o", image, bench, *sources],
                   COMPILE_TIMEOUT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    # Icarus notes each always_comb that it makes sensitive to a whole vector, and the kit's
    # models draw notes on timing checks. Neither changes a zero-delay run.
    notes = re.compile(r": sorry: (constant selects in always_\* processes|ifnone with an edge-sensitive path)"
                       r"|: warning: Timing checks are not supported")
    messages = compiled.stdout.splitlines()
    shown = [line for line in messages if not notes.search(line)]
    for line in shown:
        print(line)
    log(f"{len(messages) - len(shown)} sensitivity and timing-check notes not shown")
    if compiled.returncode or not image.is_file():
        fail("iverilog failed")

    # Simulate
    log(f"scan_out {arguments.scan_out}")
    plusargs = ["+scan_out_tied"] if arguments.scan_out == "tied" else []
    simulated = run(["vvp", "-n", image, *plusargs], SIMULATION_TIMEOUT, stdout=subprocess.PIPE,
                    stderr=subprocess.STDOUT, text=True)
    print(simulated.stdout, end="", flush=True)
    passed = re.search(r"(?m)^four_state_bench: PASS$", simulated.stdout)
    log(f"{time.monotonic() - began:.0f} s")
    if simulated.returncode or not passed:
        fail(f"simulation ended with status {simulated.returncode} and no PASS")
    log("PASS")


if __name__ == "__main__":
    main()
