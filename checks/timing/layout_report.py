#!/usr/bin/env python3
# ============================================================================
# layout_report.py : threshold mix and utilization against their bars
# ============================================================================

import argparse
import pathlib
import re
import sys

import verdict

SUMMARIES = {
    "vt-mix": re.compile(r"^summary: vt-mix (?P<level>\S+) SLVT (?P<share>[0-9.]+)% of \d+ cells"),
    "utilization": re.compile(r"^summary: utilization (?P<level>\S+) (?P<stage>start|final) (?P<share>[0-9.]+)% cells"),
}


def summary(check, path, errors):
    """(level, percent, stage) from the one summary line of a session log."""
    try:
        lines = pathlib.Path(path).read_text().splitlines()
    except OSError as error:
        errors.append(f"no log ({error})")
        return None
    found = [match for match in map(SUMMARIES[check].match, lines) if match]
    if len(found) != 1:
        errors.append(f"{path}: {len(found)} {check} summary lines, not one")
        return None
    fields = found[0].groupdict()
    return fields["level"], float(fields["share"]), fields.get("stage")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=sorted(SUMMARIES))
    parser.add_argument("--logs", nargs="+", required=True)
    parser.add_argument("--limit", type=float, help="vt-mix: highest SLVT share in percent")
    parser.add_argument("--target", type=float, help="utilization: starting utilization in percent")
    parser.add_argument("--tolerance", type=float, help="utilization: points either side of the target")
    parser.add_argument("--name", required=True)
    parser.add_argument("--key", required=True)
    parser.add_argument("--pending", required=True)
    parser.add_argument("--verdict", required=True)
    args = parser.parse_args()

    errors = []
    figures = [entry for entry in (summary(args.check, path, errors) for path in args.logs) if entry]
    misses = []
    if args.check == "vt-mix":
        if args.limit is None:
            parser.error("vt-mix needs --limit")
        for level, share, _ in figures:
            if share > args.limit:
                misses.append(f"{level} over {args.limit:g}%")
        measured = ", ".join(f"{level} SLVT {share:.2f}%" for level, share, _ in figures) or "nothing measured"
        figure = f"{measured} of the cells, limit {args.limit:g}%"
    else:
        if args.target is None or args.tolerance is None:
            parser.error("utilization needs --target and --tolerance")
        low, high = args.target - args.tolerance, args.target + args.tolerance
        starts = [(level, share) for level, share, stage in figures if stage == "start"]
        finals = [(level, share) for level, share, stage in figures if stage == "final"]
        if not starts:
            errors.append("no starting utilization")
        for level, share in starts:
            if not low <= share <= high:
                misses.append(f"{level} outside {low:g}% to {high:g}%")
        measured = ", ".join(f"{level} {share:.2f}% at the start" for level, share in starts) or "nothing measured"
        figure = f"{measured}, target {args.target:g}% within {args.tolerance:g} point"
        if finals:
            figure += f" (final {', '.join(f'{level} {share:.1f}%' for level, share in finals)})"

    line, status = verdict.decide(args.name, figure, misses, errors, args.key, args.pending)
    verdict.record(line, args.verdict)
    return status


if __name__ == "__main__":
    sys.exit(main())
