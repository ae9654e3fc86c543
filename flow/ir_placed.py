# IR drop of a placed database: feed points and summary

import csv
import sys
import tomllib
from pathlib import Path

SUPPLY = {"VDD": 0.7, "VSS": 0.0}


def write_sources(toml_path, out):
    points = tomllib.loads(Path(toml_path).read_text())["power"]["sources"]
    for net, volts in SUPPLY.items():
        lines = "".join(f"{x:.3f},{y:.3f},0.2,{volts}\n" for _, x, y in points[net])
        (out / f"{net}.vsrc").write_text(lines)
        print(f"{net}: {len(points[net])} feed points")


def summarize(out):
    for net in SUPPLY:
        path = out / f"{net}.voltage.csv"
        rows = []
        with path.open() as stream:
            for row in csv.DictReader(stream):
                drop = abs(float(row["Voltage"]) - SUPPLY[net])
                rows.append((drop, row["Instance"], float(row["X location"]), float(row["Y location"])))
        if not rows:
            sys.exit(f"{path}: no instance voltages")
        rows.sort(reverse=True)
        print(f"{net}: worst {rows[0][0] * 1e3:.2f} mV ({100 * rows[0][0] / 0.7:.2f}% of 0.7 V)")
        for drop, name, x, y in rows[:8]:
            print(f"  {drop * 1e3:.2f} mV at ({x:.1f}, {y:.1f}) um, {name}")


if sys.argv[1] == "sources":
    write_sources(sys.argv[2], Path(sys.argv[3]))
else:
    summarize(Path(sys.argv[2]))
