#!/usr/bin/env python3
# ============================================================================
# skew_report.py : port register arrivals per level and across slices
# ============================================================================

import argparse
import csv
import pathlib
import sys

import verdict


def read_groups(path):
    """{(group, clock): (count, min, mean, max)} from a session's arrivals.tsv."""
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        raise ValueError("no rows")
    return {(row["group"], row["clock"]): (int(row["count"]), float(row["min"]), float(row["mean"]), float(row["max"]))
            for row in rows}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level-out", required=True)
    parser.add_argument("--flat-out", required=True)
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--aim", type=float, required=True, help="ps, across the slice boundary")
    parser.add_argument("--name", required=True)
    parser.add_argument("--key", required=True)
    parser.add_argument("--pending", required=True)
    parser.add_argument("--verdict", required=True)
    args = parser.parse_args()
    errors = []

    # Each level alone
    print("Clock arrival at port registers, each level alone (ps)")
    print()
    print("{:<12} {:<7} {:<10} {:>6} {:>8} {:>8} {:>8} {:>6} {:>8} {:>8} {:>8} {:>8}".format(
        "Level", "Corner", "Clock", "Regs", "Min", "Mean", "Max", "Port", "Min", "Mean", "Max", "Spread"))
    spreads = {}
    for level in args.levels:
        for corner in args.corners:
            path = pathlib.Path(args.level_out) / level / corner / "arrivals.tsv"
            try:
                groups = read_groups(path)
            except (OSError, KeyError, ValueError) as error:
                errors.append(f"{level} {corner}: no arrivals ({error})")
                continue
            for (group, clock), (count, low, mean, high) in sorted(groups.items()):
                if group != "all":
                    continue
                if ("port", clock) not in groups:
                    print("{:<12} {:<7} {:<10} {:>6} {:>8.1f} {:>8.1f} {:>8.1f} {:>6}".format(
                        level, corner, clock, count, low, mean, high, 0))
                    continue
                ports, port_low, port_mean, port_high = groups["port", clock]
                spread = max(abs(port_low - mean), abs(port_high - mean))
                print("{:<12} {:<7} {:<10} {:>6} {:>8.1f} {:>8.1f} {:>8.1f} {:>6} {:>8.1f} {:>8.1f} {:>8.1f} {:>8.1f}".format(
                    level, corner, clock, count, low, mean, high, ports, port_low, port_mean, port_high, spread))
                if spread > spreads.get(level, (-1.0,))[0]:
                    spreads[level] = (spread, corner, clock)
    print()
    print("Spread is the farthest port register from the mean of all registers of its clock.")

    # Across the slice edges, flat
    print()
    print(f"Clock arrival at the registers on both sides of each slice port, flat, mode {args.mode} (ps)")
    print()
    print("{:<10} {:<7} {:<5} {:>16} {:>16} {:>8} {:>18}".format(
        "Slice", "Corner", "Way", "Launch mean", "Capture mean", "Skew", "Skew range"))
    worst = {}
    means = []
    extremes = []
    for corner in args.corners:
        path = pathlib.Path(args.flat_out) / args.mode / corner / "arrivals.tsv"
        try:
            groups = read_groups(path)
        except (OSError, KeyError, ValueError) as error:
            errors.append(f"flat {corner}: no arrivals ({error})")
            continue
        slices = sorted({group.split("/")[0] for group, _ in groups if "/" in group})
        if not slices:
            errors.append(f"flat {corner}: no slice groups")
        for name in slices:
            for way, launch, capture in (("into", "top_launch", "slice_take"), ("from", "slice_launch", "top_take")):
                pairs = [(clock, groups[f"{name}/{launch}", clock], groups[f"{name}/{capture}", clock])
                         for group, clock in groups if group == f"{name}/{launch}" and (f"{name}/{capture}", clock) in groups]
                if not pairs:
                    errors.append(f"flat {corner} {name}: no {launch} and {capture} registers on one clock")
                    continue
                for clock, (_, launch_low, launch_mean, launch_high), (_, take_low, take_mean, take_high) in pairs:
                    skew = take_mean - launch_mean
                    low, high = take_low - launch_high, take_high - launch_low
                    print("{:<10} {:<7} {:<5} {:>16.1f} {:>16.1f} {:>8.1f} {:>18}".format(
                        name, corner, way, launch_mean, take_mean, skew, f"{low:.1f} to {high:.1f}"))
                    extent = max(abs(low), abs(high))
                    if extent > worst.get(way, (-1.0,))[0]:
                        worst[way] = (extent, name, corner, low, high)
                    where = f"{name} {way} {corner}"
                    means.append((skew, where))
                    extremes.append((low if abs(low) > abs(high) else high, where, low, high))
    print()
    print("Skew is the capture side's arrival less the launch side's. A positive skew helps setup and costs hold.")

    # Summary
    print()
    for error in errors:
        print(f"error: {error}")
    parts = [f"{level} spread {value:.1f} ps ({corner} {clock})" for level, (value, corner, clock) in sorted(spreads.items())]
    parts += [f"{way} slices {low:.1f} to {high:.1f} ps ({name} {corner})"
              for way, (_, name, corner, low, high) in sorted(worst.items())]
    state = f"FAIL, {len(errors)} errors" if errors else "ran"
    print(f"summary: port-skew {state}; {'; '.join(parts) or 'nothing measured'}")

    # Verdict on the boundary
    if not means:
        errors.append("no slice boundary measured")
        figure = "nothing measured"
    else:
        figure = (f"boundary means {min(means)[0]:+.1f} to {max(means)[0]:+.1f} ps, "
                  f"single pairs {min(entry[2] for entry in extremes):+.1f} to {max(entry[3] for entry in extremes):+.1f} ps")
    misses = []
    for label, values in (("mean", means), ("single pair", extremes)):
        over = [(abs(value), value, where) for value, where, *_ in values if abs(value) > args.aim]
        if over:
            _, value, where = max(over)
            misses.append(f"{label} skew over the aim of {args.aim:g} ps in {len(over)} of {len(values)} groups, "
                          f"worst {value:+.1f} ps ({where})")
    print()
    line, status = verdict.decide(args.name, figure, misses, errors, args.key, args.pending)
    verdict.record(line, args.verdict)
    return status


if __name__ == "__main__":
    sys.exit(main())
