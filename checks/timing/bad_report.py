#!/usr/bin/env python3
# ============================================================================
# bad_report.py : sign-off figures with every slack raised
# ============================================================================

import argparse
import json
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--raise-ns", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    figures = json.loads(pathlib.Path(args.report).read_text())["figures"]
    raised = [name for name in figures if "_slack_" in name]
    if not raised:
        sys.exit(f"{args.report} has no slack figures")
    for name in raised:
        figures[name] += args.raise_ns

    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(json.dumps({"figures": figures}, indent=1) + "\n")


if __name__ == "__main__":
    main()
