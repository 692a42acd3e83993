#!/usr/bin/env python3
# ============================================================================
# compare_arrivals.py : clock arrival change between two layouts
# ============================================================================
import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "timing"))
import verdict  # noqa: E402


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
    parser.add_argument("--name", default="clock-arrivals")
    parser.add_argument("--key", default="clock_arrivals_rev")
    parser.add_argument("--pending", required=True)
    parser.add_argument("--verdict")
    args = parser.parse_args()

    before = read_table(args.before)
    after = read_table(args.after)
    failures = []
    misses = []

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
            misses.append(f"arrival at {pin} changed by {change:+.3f} ps")

    for pin, old, new, change in resized:
        print(f"resized sink {pin}: {old} to {new}, own arrival {change:+.3f} ps")
    for failure in (failures + misses)[:20]:
        print(f"FAIL {failure}")
    if len(failures) + len(misses) > 20:
        print(f"FAIL ... {len(failures) + len(misses) - 20} more")
    print(f"summary: clock_arrivals {len(set(before) & set(after))} pins compared, "
          f"worst change {worst[0]:+.3f} ps at {worst[1] or 'none'}, limit {args.limit_ps:.3f} ps, "
          f"{len(resized)} resized sinks, {len(failures) + len(misses)} failures")

    # A moved or missing pin fails whatever the pending list holds, and an
    # arrival over the limit is open while its key stands in the list.
    figure = f"worst change {worst[0]:+.3f} ps of {len(set(before) & set(after))} pins, limit {args.limit_ps:.1f} ps"
    over = [f"{len(misses)} pins over the limit, worst {worst[0]:+.3f} ps at {worst[1]}"] if misses else []
    line, status = verdict.decide(args.name, figure, over, failures[:3], args.key, args.pending)
    if args.verdict:
        verdict.record(line, args.verdict)
    return status


if __name__ == "__main__":
    sys.exit(main())
