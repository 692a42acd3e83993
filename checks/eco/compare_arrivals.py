#!/usr/bin/env python3
# ============================================================================
# compare_arrivals.py : clock arrival change between two layouts
# ============================================================================
import argparse
import re
import sys


def footprint(master):
    return re.sub(r"_ASAP7_75t_(L|R|SL)$", "", master)


def read_table(path):
    rows = {}
    try:
        with open(path) as table:
            header = table.readline().rstrip("\n").split("\t")
            if header != ["pin", "master", "net", "arrival_ps"]:
                sys.exit(f"compare_arrivals: {path} has no arrival table")
            for number, line in enumerate(table, start=2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 4:
                    sys.exit(f"compare_arrivals: {path} line {number} is not parsed")
                pin, master, net, arrival = fields
                rows[pin] = (master, net, float(arrival))
    except OSError as error:
        sys.exit(f"compare_arrivals: {error}")
    if not rows:
        sys.exit(f"compare_arrivals: {path} holds no pins")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--limit-ps", type=float, required=True)
    args = parser.parse_args()

    before = read_table(args.before)
    after = read_table(args.after)
    failures = []

    # Tree cells and connections
    for pin in sorted(set(before) ^ set(after)):
        failures.append(f"pin {pin} is in one layout only")
    for pin in sorted(set(before) & set(after)):
        if before[pin][1] != after[pin][1]:
            failures.append(f"pin {pin} moved from net {before[pin][1]} to {after[pin][1]}")

    # Arrivals
    # A sink whose cell changed its size is listed, and its own arrival is
    # not judged.
    worst = (0.0, "")
    resized = []
    for pin in sorted(set(before) & set(after)):
        change = after[pin][2] - before[pin][2]
        if footprint(before[pin][0]) != footprint(after[pin][0]):
            resized.append((pin, before[pin][0], after[pin][0], change))
            continue
        if abs(change) > abs(worst[0]):
            worst = (change, pin)
        if abs(change) > args.limit_ps:
            failures.append(f"arrival at {pin} changed by {change:+.3f} ps")

    for pin, old, new, change in resized:
        print(f"resized sink {pin}: {old} to {new}, own arrival {change:+.3f} ps")
    for failure in failures[:20]:
        print(f"FAIL {failure}")
    if len(failures) > 20:
        print(f"FAIL ... {len(failures) - 20} more")
    print(f"summary: clock_arrivals {len(set(before) & set(after))} pins compared, "
          f"worst change {worst[0]:+.3f} ps at {worst[1] or 'none'}, limit {args.limit_ps:.3f} ps, "
          f"{len(resized)} resized sinks, {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
