#!/usr/bin/env python3
# ============================================================================
# flat_report.py : flat slack against each level's own sign-off figures
# ============================================================================

import argparse
import csv
import json
import pathlib
import sys

import verdict


def read_rows(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def own_figures(path, errors):
    if path == "none":
        return None
    try:
        return json.loads(pathlib.Path(path).read_text())["figures"]
    except (OSError, ValueError, KeyError) as error:
        errors.append(f"{path}: no figures ({error})")
        return {}


def own_slack(figures, check, mode, corner, label, errors):
    """A level's own worst slack in ps, or None when no run was given."""
    if figures is None:
        return None
    key = f"{check}_slack_{mode}_{corner}_ns"
    if key not in figures:
        errors.append(f"{label} report has no {key}")
        return None
    return 1000.0 * figures[key]


def show(value, digits=1):
    return "-" if value is None else f"{value:.{digits}f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--roles", nargs="+", required=True, help="CORNER:ROLE")
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--slice-report", required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="ps the flat slack may lie below the own")
    parser.add_argument("--name", required=True)
    parser.add_argument("--key", required=True)
    parser.add_argument("--pending", required=True)
    parser.add_argument("--verdict", required=True)
    args = parser.parse_args()

    errors = []
    roles = dict(entry.split(":", 1) for entry in args.roles)
    top = own_figures(args.top_report, errors)
    block = own_figures(args.slice_report, errors)

    # Sessions
    sessions = {}
    for mode in args.modes:
        for corner in args.corners:
            folder = pathlib.Path(args.out) / mode / corner
            try:
                figures = {row["figure"]: float(row["value"]) for row in read_rows(folder / "figures.tsv")}
                crossings = read_rows(folder / "crossings.tsv")
            except (OSError, KeyError, ValueError) as error:
                errors.append(f"{mode} {corner}: no session results ({error})")
                continue
            missing = {"setup_wns", "setup_tns", "hold_wns", "hold_tns"} - figures.keys()
            if missing or not crossings:
                errors.append(f"{mode} {corner}: session results lack {sorted(missing) or 'crossing paths'}")
                continue
            sessions[mode, corner] = figures, crossings

    # Slack table
    print("Flat timing of salerno_vse with the slices' netlists (ps)")
    print()
    header = ["Mode", "Corner", "Check", "Flat WNS", "Flat TNS", "Top own", "Slice own", "Flat - own"]
    print("{:<6} {:<7} {:<6} {:>13} {:>16} {:>9} {:>10} {:>11}".format(*header))
    worst = {}
    below = None
    misses = []
    for (mode, corner), (figures, _) in sessions.items():
        for check in ("setup", "hold"):
            flat = figures[f"{check}_wns"]
            top_own = own_slack(top, check, mode, corner, "top", errors)
            slice_own = own_slack(block, check, mode, corner, "slice", errors)
            own = [value for value in (top_own, slice_own) if value is not None]
            difference = flat - min(own) if own else None
            print("{:<6} {:<7} {:<6} {:>13} {:>16} {:>9} {:>10} {:>11}".format(
                mode, corner, check, show(flat), show(figures[f"{check}_tns"]), show(top_own), show(slice_own), show(difference)))
            if check not in worst or flat < worst[check][0]:
                worst[check] = (flat, mode, corner)
            if flat < 0:
                misses.append(f"{check} {flat:.1f} ps at {mode} {corner}")
            if difference is not None:
                if below is None or difference < below[0]:
                    below = (difference, mode, corner, check)
                if difference < -args.tolerance:
                    misses.append(f"{mode} {corner} {check} {-difference:.1f} ps below the own, over {args.tolerance:g} ps")

    print()
    print("Flat - own is the flat slack less the lower of the two levels' own slack.")

    # Crossing paths
    crossing = {}
    for (mode, corner), (_, rows) in sessions.items():
        for check, role in (("setup", "slow"), ("hold", "fast")):
            if roles.get(corner) != role:
                continue
            print()
            print(f"Worst {check} paths across the slice edges, mode {mode}, corner {corner} (ps)")
            print("{:<5} {:>9}  {}".format("Way", "Slack", "Startpoint -> endpoint"))
            for row in rows:
                if row["check"] != check:
                    continue
                slack = float(row["slack"])
                print("{:<5} {:>9.1f}  {} -> {}".format(row["direction"], slack, row["startpoint"], row["endpoint"]))
                key = (check, row["direction"])
                if key not in crossing or slack < crossing[key][0]:
                    crossing[key] = (slack, mode, corner)

    # Summary
    print()
    for error in errors:
        print(f"error: {error}")
    parts = [f"{check} {value:.1f} ps ({mode} {corner})" for check, (value, mode, corner) in sorted(worst.items())]
    parts += [f"{check} {way} slices {value:.1f} ps ({mode} {corner})" for (check, way), (value, mode, corner) in sorted(crossing.items())]
    compared = "not compared" if top is None or block is None else "compared"
    state = f"FAIL, {len(errors)} errors" if errors else "ran"
    print(f"summary: flat-timing {state}; worst {', '.join(parts) or 'none'}; own figures {compared}")

    # Verdict
    if len(sessions) != len(args.modes) * len(args.corners) and not errors:
        errors.append("sessions missing")
    if compared == "not compared":
        errors.append("no sign-off figures of both levels")
    figure = ", ".join(f"{check} {value:.1f} ps ({mode} {corner})" for check, (value, mode, corner) in sorted(worst.items()))
    if below is not None and below[0] < 0:
        figure += f", {-below[0]:.1f} ps below the own at worst ({below[1]} {below[2]} {below[3]})"
    elif below is not None:
        figure += ", nowhere below the own"
    print()
    line, status = verdict.decide(args.name, figure or "nothing measured", misses, errors, args.key, args.pending)
    verdict.record(line, args.verdict)
    return status


if __name__ == "__main__":
    sys.exit(main())
