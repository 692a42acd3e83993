# ============================================================================
# trace_scan.py : scan chain length and parity from the netlist
# ============================================================================

import os
import re

import netlist

GENERATOR = "checks/netsim/scan_flush.py"


class TraceError(Exception):
    pass


# ----------------------------------------------------------------------------
# Chains of the flow settings
# ----------------------------------------------------------------------------
def tcl_list(text):
    items = []
    depth = 0
    current = ""
    for character in text:
        if character == "{":
            if depth:
                current += character
            depth += 1
        elif character == "}":
            depth -= 1
            if depth:
                current += character
            else:
                items.append(current)
                current = ""
        elif character.isspace() and not depth:
            if current:
                items.append(current)
                current = ""
        else:
            current += character
    if depth:
        raise TraceError("unbalanced braces in a Tcl list")
    if current:
        items.append(current)
    return items


def setup_chains(path):
    if not os.path.isfile(path):
        raise TraceError("%s: no flow settings" % path)
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^set\s+scan_chains\s+\{(.*?)^\}", text, re.M | re.S)
    if match is None:
        raise TraceError("%s: no scan_chains setting" % path)
    chains = []
    for entry in tcl_list(match.group(1)):
        fields = tcl_list(entry)
        if len(fields) != 4:
            raise TraceError("%s: chain entry %r is not {in out clock blocks}" % (path, entry))
        blocks = tcl_list(fields[3])
        segments = [(blocks[index], int(blocks[index + 1])) for index in range(0, len(blocks), 2)]
        chains.append({"in": fields[0], "out": fields[1], "clock": fields[2], "segments": segments})
    if not chains:
        raise TraceError("%s: scan_chains is empty" % path)
    return chains


# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------
class Tracer:
    def __init__(self, module, library, block_chains, outputs):
        self.module = module
        self.outputs = outputs
        self.library = library
        self.block_chains = block_chains
        self.connect = netlist.Connectivity(module, library.pins)
        self.clock_roots = {}

    def kind(self, instance):
        return self.library.kind(instance.cell)

    # Every place where a chain can go on from a net, through buffers and
    # inverters: a scan input, a lockup latch, a block's scan input or a port.
    def next_stops(self, net, inverted, seen):
        if net in seen:
            return []
        seen.add(net)
        stops = [("port", name, inverted) for name in self.connect.port_names(net) if name in self.outputs]
        for instance, pin in self.connect.loads.get(net, []):
            kind = self.kind(instance)
            if kind == "flop" and pin == "SI":
                stops.append(("flop", instance, inverted))
            elif kind in ("latch_low", "latch_high") and pin == "D":
                stops.append((kind, instance, inverted))
            elif kind == "block" and pin.startswith("scan_in["):
                stops.append(("block", (instance, int(pin[8:-1])), inverted))
            elif kind in ("buffer", "inverter"):
                output = self.output_net(instance)
                if output is not None:
                    stops.extend(self.next_stops(output, inverted ^ (kind == "inverter"), seen))
        return stops

    def output_net(self, instance):
        for pin, side in self.library.pins[instance.cell].direction.items():
            if side == "output":
                return self.connect.pin_net(instance, pin)
        return None

    def clock_root(self, net):
        path = []
        for _ in range(256):
            if net in self.clock_roots:
                root = self.clock_roots[net]
                break
            path.append(net)
            names = [name for name in self.connect.port_names(net)
                     if self.module.direction.get(name.split("[")[0]) == "input"]
            if names:
                root = names[0]
                break
            drivers = self.connect.drivers.get(net, [])
            if len(drivers) != 1:
                root = None
                break
            instance, pin = drivers[0]
            kind = self.kind(instance)
            if kind in ("buffer", "inverter"):
                net = self.connect.pin_net(instance, "A")
            elif kind == "gate":
                net = self.connect.pin_net(instance, "CLK")
            else:
                root = None
                break
        else:
            root = None
        for visited in path:
            self.clock_roots[visited] = root
        return root

    def trace(self, chain):
        net = self.module.net(chain["in"])
        length = 0
        parity = 0
        flops = []
        latches = []
        segments = []
        clocks = set()
        visited = set()
        where = chain["in"]
        while True:
            # Next stage
            stops = self.next_stops(net, 0, set())
            if not stops:
                raise TraceError("chain %s breaks after %d stages at %s" % (chain["in"], length, where))
            if len(stops) > 1:
                names = [describe(stop) for stop in stops]
                raise TraceError("chain %s forks after %d stages at %s into %s"
                                 % (chain["in"], length, where, ", ".join(names)))
            kind, target, inverted = stops[0]
            parity ^= inverted
            if kind == "port":
                if target != chain["out"]:
                    raise TraceError("chain %s ends at %s, not at %s" % (chain["in"], target, chain["out"]))
                break
            key = (target[0].name, target[1]) if kind == "block" else target.name
            if key in visited:
                raise TraceError("chain %s meets %s a second time" % (chain["in"], describe(stops[0])))
            visited.add(key)
            if kind == "flop":
                length += 1
                parity ^= 1
                flops.append(target.name)
                clocks.add(self.clock_root(self.connect.pin_net(target, "CLK")))
                net = self.connect.pin_net(target, "QN")
                where = target.name
            elif kind == "latch_low":
                latches.append(target.name)
                net = self.connect.pin_net(target, "Q")
                where = target.name
            elif kind == "latch_high":
                raise TraceError("chain %s passes latch %s, which is open while the clock is high"
                                 % (chain["in"], target.name))
            else:
                instance, index = target
                block = self.block_chains.get(instance.cell)
                if block is None or index >= len(block):
                    raise TraceError("chain %s enters %s scan_in[%d], whose chain is not known"
                                     % (chain["in"], instance.name, index))
                length += block[index]["length"]
                parity ^= block[index]["parity"]
                segments.append([instance.name, index])
                net = self.connect.pin_net(instance, "scan_out[%d]" % index)
                where = "%s scan_out[%d]" % (instance.name, index)
            if net is None:
                raise TraceError("chain %s has no net after %s" % (chain["in"], where))
        # Against the flow settings
        expected = [[name, index] for name, index in chain["segments"]]
        if segments != expected:
            raise TraceError("chain %s runs through block chains %s, the flow gives %s"
                             % (chain["in"], segments or "none", expected or "none"))
        if clocks != {chain["clock"]}:
            found = ", ".join(sorted(str(clock) for clock in clocks)) or "no clock"
            raise TraceError("chain %s holds flops of %s, the flow gives %s" % (chain["in"], found, chain["clock"]))
        return {
            "in": chain["in"], "out": chain["out"], "clock": chain["clock"],
            "length": length, "parity": parity, "flops": len(flops),
            "latches": latches, "segments": segments, "members": flops,
        }


def describe(stop):
    kind, target, inverted = stop
    if kind == "port":
        return "port %s" % target
    if kind == "block":
        return "%s scan_in[%d]" % (target[0].name, target[1])
    return "%s %s" % (kind, target.name)


# ----------------------------------------------------------------------------
# Level
# ----------------------------------------------------------------------------
def trace_level(module, setup, library, block_chains):
    wanted = setup_chains(setup)
    tracer = Tracer(module, library, block_chains, {chain["out"] for chain in wanted})
    chains = [tracer.trace(chain) for chain in wanted]

    # Every scan flop on exactly one chain
    on_chain = {}
    for chain in chains:
        for name in chain["members"]:
            if name in on_chain:
                raise TraceError("flop %s is on chains %s and %s" % (name, on_chain[name], chain["in"]))
            on_chain[name] = chain["in"]
    loose = sorted(instance.name for instance in module.instances.values()
                   if library.kind(instance.cell) == "flop" and instance.name not in on_chain)
    if loose:
        raise TraceError("%d of %d scan flops are on no chain, first %s"
                         % (len(loose), len(loose) + len(on_chain), loose[0]))
    for chain in chains:
        del chain["members"]
    return chains


def write_package(path, level, chains):
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    parities = ", ".join(str(chain["parity"]) for chain in chains)
    names = ", ".join('"%s"' % chain["out"] for chain in chains)
    text = "\n".join([
        "// " + "=" * 76,
        "// %s : traced scan chains of %s" % (os.path.basename(path), level),
        "// " + "=" * 76,
        "// generated by %s" % GENERATOR,
        "",
        "package scan_chains_pkg;",
        "",
        "  localparam int    CHAINS              = %d;" % len(chains),
        "  localparam int    MAX_LENGTH          = %d;" % max(chain["length"] for chain in chains),
        "  localparam int    LENGTH     [CHAINS] = '{%s};" % lengths,
        "  localparam bit    PARITY     [CHAINS] = '{%s};" % parities,
        "  localparam string NAME       [CHAINS] = '{%s};" % names,
        "",
        "endpackage",
        "",
    ])
    with open(path, "w") as handle:
        handle.write(text)
