#!/usr/bin/env python3
"""Slow-path buffer sizing"""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from isernia_model import pipeline, solver  # noqa: E402

SEEDS = (1, 2, 3, 4)
TARGET_PERMILLE = 10.0


def retry_permille(depth, chien_positions, lines, start_delay, done_delay,
                   stream=pipeline.peak_stream):
    latency = solver.cycles_per_codeword(chien_positions) + done_delay
    slow = 0
    retries = 0
    for seed in SEEDS:
        model = pipeline.SlowPath(depth, chien_positions, start_delay, latency)
        stats = model.run(stream(lines, seed))
        sent = sum(1 for o in stats.outputs if o) + len(stats.displaced)
        if stats.lines != lines or sent != lines:
            raise RuntimeError("a line was lost or sent twice")
        slow += stats.slow_lines
        retries += stats.retries
    return 1000.0 * retries / slow, slow


def failed_device_check(depth, chien_positions, lines, start_delay, done_delay):
    latency = solver.cycles_per_codeword(chien_positions) + done_delay
    model = pipeline.SlowPath(depth, chien_positions, start_delay, latency)
    stats = model.run(pipeline.failed_device_stream(lines))

    # look only at the stream itself, not the drain after it
    finishes = [c for c in stats.finish_cycles if c < lines]
    intervals = sorted({b - a for a, b in zip(finishes, finishes[1:])})
    first_result = stats.result_cycles[0]
    empty = sum(1 for o in stats.outputs[first_result:lines] if o is None)

    # a solver that never idles starts exactly one period after its last start
    gaps = set()
    for unit in model.solvers:
        starts = [c for c in unit.starts if c < lines]
        gaps |= {b - a for a, b in zip(starts, starts[1:])}
    results = sum(1 for o in stats.outputs[:lines] if o and o[0] == pipeline.RESULT)
    return intervals, sorted(gaps), empty, results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lines", type=int, default=250_000, help="lines per seed")
    parser.add_argument("--positions", type=int, nargs="+", default=[20, 16, 13, 10])
    parser.add_argument("--max-depth", type=int, default=9)
    parser.add_argument("--start-delay", type=int, default=1,
                        help="cycles from writing an entry to its earliest solver start")
    parser.add_argument("--done-delay", type=int, default=solver.DONE_DELAY,
                        help="cycles from a solver's next possible start to its done")
    args = parser.parse_args()
    print(f"solver done {args.done_delay} cycles after its start-to-start interval,"
          f" start {args.start_delay} cycle(s) after the entry is written")

    # unmarked failed device, back to back
    print("unmarked failed device, 5000 lines back to back, depth 4")
    for positions in args.positions:
        period = solver.cycles_per_codeword(positions)
        intervals, gaps, empty, results = failed_device_check(4, positions, 5000, args.start_delay,
                                                              args.done_delay)
        print(f"  P={positions}: expected {period} cycles, result intervals {intervals},"
              f" solver start intervals {gaps}, empty output cycles {empty},"
              f" results {results}")

    # retries against depth, random one line in sixteen
    print(f"random one line in sixteen, {len(SEEDS)} seeds of {args.lines} lines")
    table = {}
    for positions in args.positions:
        for depth in range(4, args.max_depth + 1):
            permille, slow = retry_permille(depth, positions, args.lines, args.start_delay,
                                            args.done_delay)
            table[(positions, depth)] = permille
            print(f"  P={positions} depth {depth}: {permille:.2f} per mille of {slow} retried",
                  flush=True)

    # one line at a random place in each group of sixteen
    print("one line at a random place in each group of sixteen, depth 4")
    for positions in args.positions:
        permille, _ = retry_permille(4, positions, args.lines, args.start_delay,
                                     args.done_delay, pipeline.grouped_stream)
        print(f"  P={positions}: {permille:.2f} per mille retried")

    # summary table
    print()
    print("=====  " + "  ".join("=======" for _ in args.positions))
    print("depth  " + "  ".join(f"P = {p:<3d}" for p in args.positions))
    print("=====  " + "  ".join("=======" for _ in args.positions))
    for depth in range(4, args.max_depth + 1):
        print(f"{depth:<5d}  " + "  ".join(f"{table[(p, depth)]:7.2f}" for p in args.positions))
    print("=====  " + "  ".join("=======" for _ in args.positions))
    for positions in args.positions:
        passing = [d for d in range(4, args.max_depth + 1)
                   if table[(positions, d)] < TARGET_PERMILLE]
        smallest = passing[0] if passing else "none"
        print(f"smallest depth under {TARGET_PERMILLE:.0f} per mille at P={positions}: {smallest}")


if __name__ == "__main__":
    main()
