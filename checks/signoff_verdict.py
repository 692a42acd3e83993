#!/usr/bin/env python3
# ============================================================================
# signoff_verdict.py : verdicts of the sign-off runs and own checks
# ============================================================================

import argparse
import json
import pathlib
import re
import sys

LINE = re.compile(r"^(PASS|OPEN|FAIL) (\S+): (.*)$")


def write(line, path):
    target = pathlib.Path(path)
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(line + "\n")
    print(line)


# ----------------------------------------------------------------------------
# One sign-off run
# ----------------------------------------------------------------------------
def run_verdict(name, run, status):
    """Verdict line of a sign-off run from its report and exit status."""
    path = pathlib.Path(run) / "report.json"
    try:
        report = json.loads(path.read_text())
        result, checks = report["verdict"], report["checks"]
        states = {check: entry["status"] for check, entry in checks.items()}
    except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
        return f"FAIL {name}: no sign-off report in {run} ({error})"
    if report.get("name") != name:
        return f"FAIL {name}: {path} is the report of {report.get('name')}"

    passed = sum(state == "pass" for state in states.values())
    opened = [check for check, state in states.items() if state == "open"]
    failed = [check for check, state in states.items() if state not in ("pass", "open", "n/a")]
    detail = f"SIGNOFF {result}, {passed} passed"
    if failed:
        detail += f"; failed: {', '.join(failed)}"
    if opened:
        detail += f"; open: {', '.join(opened)}"
    if report.get("not_run"):
        detail += f"; not run: {', '.join(report['not_run'])}"

    # A report that disagrees with the run's exit status is no sign-off.
    if result == "PASS" and status == 0 and not report.get("not_run"):
        return f"PASS {name}: {detail}"
    if result == "OPEN" and status == 0 and opened and not failed:
        return f"OPEN {name}: {detail}; pending {', '.join(f'{name}:{check}' for check in opened)}"
    if result in ("PASS", "OPEN") and status != 0:
        detail += f"; exit status {status if status >= 0 else 'unknown'}"
    return f"FAIL {name}: {detail}"


# ----------------------------------------------------------------------------
# Table of the call
# ----------------------------------------------------------------------------
def read_verdict(folder, name):
    path = pathlib.Path(folder) / name
    if not path.is_file():
        return "FAIL", "no verdict, so the step did not run or did not finish"
    lines = path.read_text().splitlines()
    match = LINE.match(lines[0]) if len(lines) == 1 else None
    if not match or match.group(2) != name:
        return "FAIL", f"unreadable verdict in {path}"
    return match.group(1), match.group(3)


def table(folder, expected):
    names = list(expected)
    if pathlib.Path(folder).is_dir():
        names += sorted(path.name for path in pathlib.Path(folder).iterdir() if path.is_file() and path.name not in expected)
    rows = [(name, *read_verdict(folder, name)) for name in names]

    width = max(len(name) for name in names)
    print()
    print(f"{'Step':<{width}}  Verdict  Detail")
    for name, result, detail in rows:
        print(f"{name:<{width}}  {result:<7}  {detail}")

    opened = []
    for name, result, detail in rows:
        if result == "OPEN":
            keys = re.findall(r"pending (.+?)(?:;|$)", detail)
            opened.append(f"{name} ({keys[-1] if keys else 'no key'})")
    failed = [name for name, result, _ in rows if result == "FAIL"]
    passed = sum(result == "PASS" for _, result, _ in rows)
    print()
    print(f"open:   {', '.join(opened) or 'none'}")
    print(f"failed: {', '.join(failed) or 'none'}")
    if opened or failed:
        print(f"NOT SIGNED OFF: {len(opened)} open, {len(failed)} failed, {passed} passed")
        return 1
    print(f"SIGNED OFF: {passed} sign-off runs and own checks passed")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    run = commands.add_parser("run", help="verdict of one sign-off run")
    run.add_argument("--name", required=True)
    run.add_argument("--run", required=True, help="output folder of the run")
    run.add_argument("--status", required=True, help="exit status of the run")
    run.add_argument("--verdict", required=True)
    final = commands.add_parser("table", help="verdict of the call")
    final.add_argument("--verdicts", required=True)
    final.add_argument("--expect", nargs="+", required=True)
    args = parser.parse_args()

    if args.command == "run":
        status = int(args.status) if args.status.strip().isdigit() else -1
        line = run_verdict(args.name, args.run, status)
        write(line, args.verdict)
        return 1 if line.startswith("FAIL") else 0
    return table(args.verdicts, args.expect)


if __name__ == "__main__":
    sys.exit(main())
