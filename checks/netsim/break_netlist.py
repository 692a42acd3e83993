#!/usr/bin/env python3
# ============================================================================
# break_netlist.py : broken copies of the slice netlist for the checks
# ============================================================================

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cells
import four_state
import netlist
import tools
import trace_scan

# Each fault is made in a copy of the netlist and comes with the line that
# the check must print when it refuses the copy.
FAULTS = {
    "cut":    "one stage of chain 0 is cut out and its SI tied to its own QN",
    "enable": "one flop of chain 0 has SE tied low",
    "hold":   "the register of bc_credit has D tied to its own QN",
}


def reconnect(text, instance, pin, net):
    header = re.compile(re.escape(instance.cell) + r"\s+\\?" + re.escape(instance.name) + r"\s+\(")
    match = header.search(text)
    if match is None:
        raise tools.RunError("instance %s is not found in the text" % instance.name)
    end = text.index(";", match.end())
    body = text[match.end():end]
    connection = re.compile(r"\." + pin + r"\((\s*\\\S+\s|[^()]*)\)")
    if len(connection.findall(body)) != 1:
        raise tools.RunError("pin %s of %s is not found once" % (pin, instance.name))
    body = connection.sub(lambda found: ".%s(%s)" % (pin, net), body)
    return text[:match.end()] + body + text[end:]


def main():
    parser = argparse.ArgumentParser(description="write a broken copy of the slice netlist")
    parser.add_argument("--fault", choices=sorted(FAULTS), required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--expect", required=True)
    parser.add_argument("--stage", type=int, default=100)
    arguments = parser.parse_args()

    try:
        tools.need_file(arguments.netlist, "netlist")
        with open(arguments.netlist) as handle:
            text = handle.read()
        module = netlist.Parser(text, arguments.netlist).modules()["slice"]
        library = cells.Library()
        library.add_empty([module])
        setup = os.path.join(tools.ROOT, tools.LEVELS["slice"]["setup"])
        chains = trace_scan.setup_chains(setup)
        tracer = trace_scan.Tracer(module, library, {}, {chain["out"] for chain in chains})
        members = tracer.trace(chains[0])["members"]
        connect = tracer.connect

        if arguments.fault in ("cut", "enable"):
            flop = module.instances[members[arguments.stage]]
            if arguments.fault == "cut":
                after = module.instances[members[arguments.stage + 1]]
                text = reconnect(text, after, "SI", netlist.verilog_name(connect.pin_net(flop, "SI")))
                text = reconnect(text, flop, "SI", netlist.verilog_name(connect.pin_net(flop, "QN")))
                expect = "scan flops are on no chain, first %s" % flop.name
            else:
                text = reconnect(text, flop, "SE", "1'b0")
                expect = "SCAN FLUSH FAIL slice: 1 of 2 chains mismatch: scan_out[0]"
        else:
            registers = four_state.cone_registers(connect, library, module.net("bc_credit"))
            if len(registers) != 1:
                raise tools.RunError("bc_credit comes from %d registers, not one" % len(registers))
            flop = module.instances[list(registers)[0]]
            text = reconnect(text, flop, "D", netlist.verilog_name(connect.pin_net(flop, "QN")))
            expect = "FOUR-STATE FAIL slice: unknown bc_credit"
    except (tools.RunError, trace_scan.TraceError, netlist.NetlistError, cells.CellError) as error:
        print("break_netlist: %s" % error)
        return 1

    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write(text)
    with open(arguments.expect, "w") as handle:
        handle.write(expect + "\n")
    print("broken copy %s: %s (%s)" % (arguments.out, FAULTS[arguments.fault], flop.name))
    return 0


if __name__ == "__main__":
    sys.exit(main())
