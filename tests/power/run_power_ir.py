#!/usr/bin/env python3
"""Workload power and static IR drop of the routed block"""

import argparse
import json
import os
import re
import subprocess
import sys
import time
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "common"))
from checks import CheckError, Steps  # noqa: E402

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
RESULTS = ROOT / "build" / "flow" / "results" / "asap7" / "isernia_ecc" / "base"
BUILD = ROOT / "build" / "power"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PERIOD_PS = 889
SUPPLY_V = 0.7
SRAM_W = 3e-3
FACTOR = 1.25
LIMIT_PCT = 3.0
MIN_ANNOTATED = 0.95
GROUPS = ["Clock", "Sequential", "Combinational", "Macro", "Pad"]
TIMEOUT = 3600


log = Steps("run_power_ir").log


def run(command, log_path, timeout=TIMEOUT, **options):
    """Run a tool with its output in log_path, and stop when it fails."""
    log(" ".join(str(part) for part in command) + f" > {log_path}")
    started = time.time()
    try:
        with log_path.open("w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout, check=False,
                                    **options)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{Path(command[0]).name} timed out after {timeout} s")
    text = log_path.read_text(errors="replace")
    errors = [line for line in text.splitlines() if re.match(r"(\[ERROR|Error)", line)]
    if result.returncode or errors:
        raise CheckError(f"{Path(command[0]).name} failed ({errors[0] if errors else f'status {result.returncode}'})")
    log(f"done in {time.time() - started:.0f} s")
    return text


def record_activity(netlist, build, jobs, bench, rtl):
    """Dump the peak workload's measured window from the bench on the final netlist."""
    vcd = build / "workload.vcd"
    command = [sys.executable, ROOT / "tests" / "gatesim" / "run_gate_bench.py", netlist, "--tests", "workload",
               "--starts", "seed1", "--build", build / "gatesim", "--jobs", str(jobs), "--activity", vcd,
               "--bench", bench, "--rtl", rtl]
    text = run(command, build / "gatesim.log")
    if not re.search(r"^run_gate_bench: PASS$", text, re.M):
        raise CheckError("the workload run on the final netlist did not pass")
    return vcd


def check_window(vcd):
    window = json.loads(vcd.with_suffix(".json").read_text())
    cycles = window["to_cycle"] - window["from_cycle"]
    period = (window["to_ps"] - window["from_ps"]) / cycles
    log(f"window: cycles {window['from_cycle']} to {window['to_cycle']} of the workload from {window['start']}, "
        f"{cycles} cycles at {period:.1f} ps")
    if abs(period - PERIOD_PS) > 0.01 * PERIOD_PS:
        raise CheckError(f"the dump's core_clk period is {period:.1f} ps, not {PERIOD_PS} ps")
    return window


def report_power(results, vcd, window, build, sdc):
    """Power by group at the typical corner, with each SRAM counted at 3 mW."""
    environment = dict(os.environ, POWER_RESULTS=str(results), POWER_OUT=str(build), POWER_SDC=str(sdc),
                       POWER_VCD=str(vcd), POWER_SCOPE=window["scope"], FLOW_HOME=str(FLOW_HOME))
    text = run(["sta", "-no_init", "-no_splash", "-exit", HERE / "power.tcl"], build / "power.log", env=environment)

    # Activity coverage
    annotated = re.search(r"^\s*vcd\s+(\d+)\s*$", text, re.M)
    unannotated = re.search(r"^\s*unannotated\s+(\d+)\s*$", text, re.M)
    if not annotated or not unannotated:
        raise CheckError("no activity annotation report in power.log")
    pins = int(annotated.group(1)) + int(unannotated.group(1))
    coverage = int(annotated.group(1)) / pins
    log(f"activity from the dump on {annotated.group(1)} of {pins} pins ({100 * coverage:.2f}%)")
    if coverage < MIN_ANNOTATED:
        raise CheckError(f"the dump covers {100 * coverage:.2f}% of the pins, under {100 * MIN_ANNOTATED:.0f}%")
    if re.search(r"Warning.*(no vcd transitions|differs from SDC clock period)", text):
        raise CheckError("a clock of the dump is missing or off its SDC period")

    # Group table of report_power
    block = text.split("Power by group", 1)[-1]
    groups = {}
    for name in GROUPS + ["Total"]:
        row = re.search(rf"^{name}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", block, re.M)
        if not row:
            raise CheckError(f"no {name} row in the power report")
        groups[name] = [float(value) for value in row.groups()]

    # SRAMs
    table = [line.split("\t") for line in (build / "instances.tsv").read_text().splitlines()[1:]]
    macros = [row for row in table if row[1].startswith("fakeram7_")]
    sram_count = int(re.search(r"^SRAM instances: (\d+)", text, re.M).group(1))
    if len(macros) != 8 or sram_count != 8:
        raise CheckError(f"{len(macros)} SRAMs in the instance table, {sram_count} in the report, against 8")
    if abs(sum(float(row[5]) for row in table) - groups["Total"][3]) > 1e-3 * groups["Total"][3]:
        raise CheckError("the instance table does not add up to the report's total")
    liberty_macro_w = sum(float(row[5]) for row in macros)
    total_w = groups["Total"][3] - liberty_macro_w + SRAM_W * len(macros)
    return {"groups": groups, "pins": pins, "annotated": int(annotated.group(1)),
            "liberty_macro_w": liberty_macro_w, "sram_w": SRAM_W * len(macros), "total_w": total_w,
            "instances": len(table)}, table


def write_sources(sources, results, build):
    """Feed points from the sign-off include, checked against the flow's bump pads."""
    points = tomllib.loads(sources.read_text())["power"]["sources"]
    for net in ("VDD", "VSS"):
        pads = []
        for line in (results / f"{net.lower()}.vsrc").read_text().split():
            x, y, size, volts = (float(value) for value in line.split(","))
            pads.append((x, y, size / 2))
        held = [0] * len(pads)
        for layer, x, y in points[net]:
            if layer != "M9":
                raise CheckError(f"{net} feed point ({x}, {y}) is on {layer}, not on M9")
            inside = [index for index, (px, py, half) in enumerate(pads) if abs(x - px) <= half and abs(y - py) <= half]
            if len(inside) != 1:
                raise CheckError(f"{net} feed point ({x}, {y}) lies under {len(inside)} of the flow's bump pads")
            held[inside[0]] += 1
        if 0 in held:
            raise CheckError(f"{net} bump pad at {pads[held.index(0)][:2]} holds no feed point")
        log(f"{net}: {len(points[net])} feed points under {len(pads)} bump pads, {min(held)} to {max(held)} a pad")

        # Each point feeds the grid through a 0.2 um square, which holds one M9 node
        volts = SUPPLY_V if net == "VDD" else 0.0
        (build / f"{net}.points").write_text("".join(f"{x:.3f},{y:.3f}\n" for _, x, y in points[net]))
        (build / f"{net}.vsrc").write_text("".join(f"{x:.3f},{y:.3f},0.2,{volts}\n" for _, x, y in points[net]))
    return {net: len(points[net]) for net in points}


def write_currents(table, build):
    """Instance powers for the solver at FACTOR times the workload, each SRAM at FACTOR times 3 mW."""
    total = 0.0
    with (build / "ir_powers.tsv").open("w") as powers:
        for name, master, *_, power in table:
            watts = FACTOR * (SRAM_W if master.startswith("fakeram7_") else float(power))
            total += watts
            powers.write(f"{name}\t{watts:.6e}\n")
    return total


def worst_pins(voltage_file, net, count=8):
    """The cells that see the largest drop, one pin each; fillers and taps draw nothing."""
    worst = {}
    with voltage_file.open() as table:
        next(table)
        for line in table:
            instance, terminal, layer, x, y, volts = line.rstrip("\n").rsplit(",", 5)
            if instance.startswith(("FILLER", "TAPCELL")):
                continue
            drop = SUPPLY_V - float(volts) if net == "VDD" else float(volts)
            instance = instance.replace("\\", "")
            if drop > worst.get(instance, (-1.0,))[0]:
                worst[instance] = (drop, instance, terminal, float(x), float(y))
    if not worst:
        raise CheckError(f"{voltage_file} lists no cell")
    return sorted(worst.values(), reverse=True)[:count]


def analyze_grid(odb, build, expected_w, images):
    environment = dict(os.environ, POWER_ODB=str(odb), POWER_OUT=str(build), FLOW_HOME=str(FLOW_HOME),
                       POWER_IMAGES="1" if images else "0", QT_QPA_PLATFORM="offscreen")
    command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", HERE / "ir.tcl"]
    text = run(command, build / "ir.log", env=environment)
    for net in ("VDD", "VSS"):
        if images and not (build / f"ir_{net}.png").is_file():
            raise CheckError(f"no drop map for {net}")
    rails = {}
    for report in re.finditer(r"Net\s+: (\S+).*?Total power\s+: (\S+) W.*?Worstcase IR drop: (\S+) V"
                              r".*?Percentage drop\s+: (\S+) %", text, re.S):
        net, power, drop, percent = report.groups()
        if power != f"{expected_w:.2e}":
            raise CheckError(f"the solver applied {power} W on {net}, not {expected_w:.2e} W")
        rails[net] = {"drop_v": float(drop), "drop_pct": float(percent),
                      "worst": worst_pins(build / f"{net}.voltage.csv", net)}
    if set(rails) != {"VDD", "VSS"}:
        raise CheckError(f"IR reports for {', '.join(sorted(rails)) or 'no net'}, not VDD and VSS")
    return rails


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("results", nargs="?", type=Path, default=RESULTS, help="flow results folder")
    parser.add_argument("--odb", type=Path, help="routed database (default: 6_final.odb in the results)")
    parser.add_argument("--sources", type=Path, default=ROOT / "flow" / "isernia_ecc.power.toml")
    parser.add_argument("--sdc", type=Path, default=ROOT / "constraints" / "isernia_ecc_func.sdc")
    parser.add_argument("--build", type=Path, default=BUILD, help="work folder")
    parser.add_argument("--activity", type=Path, help="reuse this dump of the workload instead of simulating")
    parser.add_argument("--jobs", type=int, default=3, help="Verilator build threads")
    parser.add_argument("--bench", type=Path, default=ROOT / "tb", help="testbench folder")
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl", help="RTL folder of the field package")
    parser.add_argument("--no-images", action="store_true", help="skip the drop maps")
    arguments = parser.parse_args()
    started = time.time()
    results = arguments.results.resolve()
    build = arguments.build.resolve()
    odb = (arguments.odb or results / "6_final.odb").resolve()
    verdict = "FAIL"
    try:
        for path in (results / "6_final.v", results / "6_final.spef", odb, arguments.sources, arguments.sdc):
            if not path.is_file():
                raise CheckError(f"{path} is missing")
        build.mkdir(parents=True, exist_ok=True)
        for pattern in ("*.csv", "*.png", "*.rpt", "*.points", "*.vsrc", "instances.tsv", "summary.json"):
            for stale in build.glob(pattern):
                stale.unlink()
        log(f"results {results}, database {odb}")
        feeds = write_sources(arguments.sources.resolve(), results, build)

        # Activity of the peak workload
        vcd = arguments.activity.resolve() if arguments.activity else record_activity(results / "6_final.v", build,
                                                                                        arguments.jobs,
                                                                                        arguments.bench.resolve(),
                                                                                        arguments.rtl.resolve())
        window = check_window(vcd)

        # Power
        power, table = report_power(results, vcd, window, build, arguments.sdc.resolve())
        groups = power["groups"]
        log(f"{'group':14} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9}  (mW)")
        for name in GROUPS + ["Total"]:
            log(f"{name:14} " + " ".join(f"{1e3 * value:9.3f}" for value in groups[name]))
        log(f"SRAMs: Liberty {1e3 * power['liberty_macro_w']:.3f} mW, counted at {1e3 * power['sram_w']:.3f} mW")
        log(f"total with the SRAMs at 3 mW each: {1e3 * power['total_w']:.3f} mW")

        # Static IR drop
        applied_w = write_currents(table, build)
        log(f"currents for {len(table)} instances, {1e3 * applied_w:.3f} mW ({FACTOR} x {1e3 * power['total_w']:.3f})")
        rails = analyze_grid(odb, build, applied_w, not arguments.no_images)
        missed = []
        for net, rail in rails.items():
            passed = rail["drop_pct"] <= LIMIT_PCT
            log(f"{net}: {1e3 * rail['drop_v']:.2f} mV, {rail['drop_pct']:.2f}% of {SUPPLY_V} V against "
                f"{LIMIT_PCT}%: {'PASS' if passed else 'FAIL'}")
            for drop, instance, terminal, x, y in rail["worst"][:3]:
                log(f"  {1e3 * drop:.2f} mV at ({x:.1f}, {y:.1f}) um, {instance}/{terminal}")
            if not passed:
                missed.append(net)
        summary = {"results": str(results), "odb": str(odb), "window": window, "power": power,
                   "factor": FACTOR, "applied_w": applied_w, "feed_points": feeds, "limit_pct": LIMIT_PCT,
                   "rails": rails}
        (build / "summary.json").write_text(json.dumps(summary, indent=2) + "\n")
        if missed:
            raise CheckError(f"{', '.join(missed)} over {LIMIT_PCT}%")
        verdict = "PASS"
    except CheckError as error:
        log(f"error: {error}")
    log(f"{time.time() - started:.0f} s")
    log(verdict)
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
