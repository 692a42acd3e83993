# ============================================================================
# cells.py : cell pins, kinds and simulation models
# ============================================================================

import glob
import os
import re

import netlist

HERE     = os.path.dirname(os.path.abspath(__file__))
ROOT     = os.path.dirname(os.path.dirname(HERE))
FLAVOURS = ("L", "R", "SL")

# Macro models of the bench
MACRO_MODELS = {
    "fakeregfile_128x64": os.path.join(ROOT, "tb/models/fakeregfile_128x64.sv"),
    "fakeram_256x128":    os.path.join(ROOT, "tb/models/fakeram_256x128.sv"),
}

# ----------------------------------------------------------------------------
# Sequential cells
# ----------------------------------------------------------------------------
# Flops, latches and clock gates are simulated by the models of
# cells_two_state.sv and cells_four_state.v, which update by nonblocking
# assignment. The kit's models change their outputs as gate events, so in a
# zero-delay run a flop behind clock buffers takes its neighbour's new value,
# and Verilator reads none of their UDPs.
SEQUENTIAL = [
    (r"SDFHx\d+",        "netsim_scan_flop",  "flop"),
    (r"ICGx\w+",         "netsim_clock_gate", "gate"),
    (r"DLLx\d+",         "netsim_latch_low",  "latch_low"),
    (r"DHLx\d+",         "netsim_latch_high", "latch_high"),
]

MODEL_FILES = {
    "verilator": os.path.join(HERE, "cells_two_state.sv"),
    "icarus":    os.path.join(HERE, "cells_four_state.v"),
}


class CellError(Exception):
    pass


def kit_directory():
    flow = os.environ.get("FLOW_HOME")
    if not flow:
        raise CellError("FLOW_HOME is not set")
    path = os.path.join(flow, "platforms/asap7/verilog/stdcell")
    if not os.path.isdir(path):
        raise CellError("%s: no ASAP7 cell models" % path)
    return path


# ----------------------------------------------------------------------------
# Kit models
# ----------------------------------------------------------------------------
MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\s*\(([^)]*)\)\s*;(.*?)^endmodule", re.M | re.S)
SPECIFY = re.compile(r"^\s*specify\b.*?^\s*endspecify\s*\n", re.M | re.S)
PRIMITIVE = re.compile(r"^\s*(and|or|not|buf|nand|nor|xor|xnor)\s*\(", re.M)


class Cell:
    def __init__(self, base, pins, body, kind):
        self.base = base
        self.pins = pins
        self.body = body
        self.kind = kind


def kit_cells():
    directory = kit_directory()
    cells = {}
    files = []
    for part in ("AO", "OA", "INVBUF", "SIMPLE", "SEQ"):
        found = sorted(glob.glob(os.path.join(directory, "asap7sc7p5t_%s_RVT_*.v" % part)))
        if not found:
            raise CellError("%s: no %s cell models" % (directory, part))
        files.append(found[-1])
    for path in files:
        with open(path) as handle:
            text = handle.read()
        for match in MODULE.finditer(text):
            base, body = match.group(1), match.group(3)
            pins = netlist.Pins()
            for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
                for name in names.split(","):
                    pins.add(name.strip(), direction)
            kind = "logic"
            for pattern, model, sequential in SEQUENTIAL:
                if re.fullmatch(pattern, base):
                    kind = sequential
            if kind == "logic":
                if re.search(r"\b(altos_\w+|always|reg)\b", body):
                    kind = "other_sequential"
                else:
                    gates = PRIMITIVE.findall(body)
                    if gates == ["buf"] and len(pins.direction) == 2:
                        kind = "buffer"
                    elif gates == ["not"] and len(pins.direction) == 2:
                        kind = "inverter"
                    elif re.match(r"TIE(HI|LO)", base):
                        kind = "tie"
            cells[base] = Cell(base, pins, SPECIFY.sub("", body), kind)
    return cells


def split_name(cell):
    match = re.fullmatch(r"(\w+)_ASAP7_75t_(L|R|SL)", cell)
    if match is None:
        return None, None
    return match.group(1), match.group(2)


# ----------------------------------------------------------------------------
# Library
# ----------------------------------------------------------------------------
# Pins and kind of every cell that the netlists may hold: kit cells in each
# flavour, macros, and the modules of other netlists read as blocks.
class Library:
    def __init__(self, blocks=()):
        self.kit = kit_cells()
        self.pins = {}
        self.kinds = {}
        for base, cell in self.kit.items():
            for flavour in FLAVOURS:
                name = "%s_ASAP7_75t_%s" % (base, flavour)
                self.pins[name] = cell.pins
                self.kinds[name] = cell.kind
        for name, path in MACRO_MODELS.items():
            self.pins[name] = macro_pins(path)
            self.kinds[name] = "macro"
        for module in blocks:
            self.pins[module.name] = netlist.module_pins(module)
            self.kinds[module.name] = "block"

    def add_empty(self, modules):
        for module in modules:
            for instance in module.instances.values():
                if instance.cell not in self.pins and not instance.pins and split_name(instance.cell)[0]:
                    self.pins[instance.cell] = netlist.Pins()
                    self.kinds[instance.cell] = "empty"

    def kind(self, cell):
        return self.kinds.get(cell)


def macro_pins(path):
    if not os.path.isfile(path):
        raise CellError("%s: no macro model" % path)
    with open(path) as handle:
        text = handle.read()
    pins = netlist.Pins()
    for direction, high, low, name in re.findall(
            r"\b(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", text):
        pins.add(name, direction, (int(high), int(low)) if high else None)
    if not pins.direction:
        raise CellError("%s: no ports found" % path)
    return pins


# ----------------------------------------------------------------------------
# Simulation library
# ----------------------------------------------------------------------------
def write_models(library, modules, simulator, path, generator):
    used = sorted({instance.cell for module in modules for instance in module.instances.values()})
    defined = {module.name for module in modules}
    lines = [
        "// " + "=" * 76,
        "// %s : cell models for the %s netlist run" % (os.path.basename(path), simulator),
        "// " + "=" * 76,
        "// generated by %s from the ASAP7 cell models and %s" % (generator, os.path.relpath(MODEL_FILES[simulator], ROOT)),
        "",
        "`timescale 1ns/1ps",
        "",
    ]
    missing = []
    for cell in used:
        kind = library.kind(cell)
        if kind in ("block", "macro") or cell in defined:
            continue
        base = split_name(cell)[0]
        if kind == "empty":
            lines += ["module %s;" % cell, "endmodule", ""]
            continue
        if kind is None or base is None or kind == "other_sequential":
            missing.append(cell)
            continue
        kit = library.kit[base]
        ports = ", ".join(pin for pin in kit.pins.direction)
        lines.append("module %s (%s);" % (cell, ports))
        if kind in ("flop", "gate", "latch_low", "latch_high"):
            model = [entry[1] for entry in SEQUENTIAL if entry[2] == kind][0]
            for direction in ("output", "input"):
                names = [pin for pin, side in kit.pins.direction.items() if side == direction]
                lines.append("  %s %s;" % (direction, ", ".join(names)))
            connections = ", ".join(".%s(%s)" % (pin, pin) for pin in kit.pins.direction)
            lines.append("  %s model (%s);" % (model, connections))
        else:
            body = [line.rstrip() for line in kit.body.splitlines()]
            lines += ["  " + line.strip() for line in body if line.strip() and not line.strip().startswith("//")]
        lines += ["endmodule", ""]
    if missing:
        raise CellError("no simulation model for cells %s" % ", ".join(missing))
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def macro_files(modules):
    used = {instance.cell for module in modules for instance in module.instances.values()}
    return [MACRO_MODELS[name] for name in sorted(used) if name in MACRO_MODELS]
