#!/usr/bin/env python3
# ============================================================================
# scan_flush.py : shift patterns through every scan chain in Verilator
# ============================================================================

import argparse
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cells
import netlist
import tools
import trace_scan

GENERATOR = "checks/netsim/scan_flush.py"


# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
def build_and_run(arguments, level):
    tools.need_tool("verilator")
    os.makedirs(arguments.work, exist_ok=True)
    netlists = {level["top"]: arguments.netlist}
    for block in level["blocks"]:
        netlists[block] = arguments.slice_netlist
    for path in netlists.values():
        tools.need_file(path, "netlist")

    # Trace
    modules = {name: netlist.read_module(path, name) for name, path in netlists.items()}
    blocks = [modules[name] for name in level["blocks"]]
    library = cells.Library(blocks)
    library.add_empty(modules.values())
    block_chains = {}
    for block in level["blocks"]:
        setup = os.path.join(tools.ROOT, tools.LEVELS[block]["setup"])
        block_chains[block] = trace_scan.trace_level(modules[block], setup, library, {})
    setup = os.path.join(tools.ROOT, level["setup"])
    chains = trace_scan.trace_level(modules[level["top"]], setup, library, block_chains)
    for chain in chains:
        through = " ".join("%s/%d" % (name, index) for name, index in chain["segments"]) or "none"
        print("trace %-12s %6d stages  parity %d  %5d own flops  %d lockup latches  block chains %s"
              % (chain["in"], chain["length"], chain["parity"], chain["flops"], len(chain["latches"]), through))
    package = os.path.join(arguments.work, "scan_chains_pkg.sv")
    trace_scan.write_package(package, level["top"], chains)

    # Build
    models = os.path.join(arguments.work, "cells.v")
    cells.write_models(library, list(modules.values()), "verilator", models, GENERATOR)
    bench = "flush_%s_tb" % arguments.level
    sources = [models, cells.MODEL_FILES["verilator"]] + cells.macro_files(modules.values())
    sources += list(netlists.values())
    sources += [package, os.path.join(tools.HERE, "scan_shifter.sv"), os.path.join(tools.HERE, bench + ".sv")]

    # The gate pass is turned off. With it, Verilator 5.046 holds the slice's
    # scan_out[1] at 0, while the same netlist shifts right with -fno-gate,
    # with -O0 and in Icarus.
    objects = os.path.join(arguments.work, "obj")
    command = ["verilator", "--binary", "--timing", "--top-module", bench, "-fno-gate",
               "-j", str(arguments.threads), "--threads", "1",
               "--timescale", "1ns/1ps", "--x-assign", "unique", "--x-initial", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-COMBDLY",
               "-Mdir", objects, "-o", bench] + sources
    seconds, _ = tools.run(command, os.path.join(arguments.work, "build.log"), arguments.timeout)
    print("build: verilator %.0f s" % seconds)

    # Shift
    # Registers start from random values, so that a flop whose clock gate
    # misses its test enable shows.
    log = os.path.join(arguments.work, "flush.log")
    seconds, code = tools.run([os.path.join(objects, bench), "+verilator+rand+reset+2", "+verilator+seed+7"],
                              log, arguments.timeout, check=False)
    with open(log) as handle:
        lines = handle.read().splitlines()[1:]
    flush = [line for line in lines if line.startswith("flush ")]
    for line in flush:
        print(line)
    print("shift: %.0f s" % seconds)
    if len(flush) != len(chains):
        raise tools.RunError("the bench reported %d of %d chains, exit %d (log %s)"
                             % (len(flush), len(chains), code, log))
    failed = [line.split()[1] for line in flush if not line.endswith("PASS")]
    if code != 0 or failed or not any(line.startswith("SCAN FLUSH PASS") for line in lines):
        return "%d of %d chains mismatch: %s" % (len(failed), len(chains), " ".join(failed) or "exit %d" % code)
    return None


def main():
    parser = argparse.ArgumentParser(description="scan flush of one level's netlist")
    parser.add_argument("--level", choices=sorted(tools.LEVELS), required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--slice-netlist")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()
    level = tools.LEVELS[arguments.level]

    try:
        if level["blocks"] and not arguments.slice_netlist:
            raise tools.RunError("the top needs --slice-netlist")
        failure = build_and_run(arguments, level)
    except (tools.RunError, trace_scan.TraceError, netlist.NetlistError, cells.CellError) as error:
        print("SCAN FLUSH FAIL %s: %s" % (level["top"], error))
        return 1
    if failure:
        print("SCAN FLUSH FAIL %s: %s" % (level["top"], failure))
        return 1
    print("SCAN FLUSH PASS %s" % level["top"])
    return 0


if __name__ == "__main__":
    sys.exit(main())
