#!/usr/bin/env python3
import argparse
import collections
import os
import re
import statistics
import sys


class ReportError(Exception):
    pass


# LIBRARY

def read_lef(path, masters):
    macro = None
    pin = None
    properties = False
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "PROPERTYDEFINITIONS" or properties:
                properties = not (key == "END" and words[1:2] == ["PROPERTYDEFINITIONS"])
                continue
            if macro is None:
                if key == "MACRO":
                    macro = {"name": words[1], "size": None, "class": "", "pins": {}}
                continue
            if pin is not None:
                if key == "DIRECTION":
                    pin["direction"] = words[1]
                elif key == "USE":
                    pin["use"] = words[1]
                elif key == "END" and len(words) > 1 and words[1] == pin["name"]:
                    pin = None
                continue
            if key == "CLASS":
                macro["class"] = words[1]
            elif key == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = {"name": words[1], "direction": "", "use": "SIGNAL"}
                macro["pins"][words[1]] = pin
            elif key == "END" and len(words) > 1 and words[1] == macro["name"]:
                if macro["size"] is None:
                    raise ReportError(f"{path}: macro {macro['name']} has no SIZE")
                masters[macro["name"]] = macro
                macro = None
    if macro is not None:
        raise ReportError(f"{path}: macro {macro['name']} is not closed")


def kit_lefs():
    home = os.environ.get("FLOW_HOME")
    if not home:
        raise ReportError("FLOW_HOME is not set, so the kit's LEF files can't be found")
    folder = os.path.join(home, "platforms", "asap7", "lef")
    names = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
             "fakeram_256x128.lef", "fakeram_256x64.lef", "fakeram7_64x256.lef"]
    return [os.path.join(folder, name) for name in names]


# LAYOUT

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class Layout:
    def __init__(self):
        self.cells = {}            # name -> master
        self.ports = {}            # name -> direction
        self.pin_net = {}          # (cell, pin) -> net
        self.net_pins = collections.defaultdict(list)


def read_def(path):
    layout = Layout()
    section = None
    net = None
    collecting = False
    statement = []
    with open(path) as design:
        for line in design:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS":
                statement.extend(words)
                if statement[-1] != ";":
                    continue
                if statement[0] != "-" or len(statement) < 3:
                    raise ReportError(f"{path}: unparsed component {' '.join(statement)}")
                layout.cells[statement[1]] = statement[2]
                statement = []
            elif section == "PINS":
                statement.extend(words)
                if statement[-1] != ";":
                    continue
                if statement[0] == "-":
                    direction = ""
                    if "DIRECTION" in statement:
                        direction = statement[statement.index("DIRECTION") + 1]
                    layout.ports[statement[1]] = direction
                statement = []
            elif section == "NETS":
                if words[0] == "-":
                    net = words[1]
                    collecting = True
                    text = line.split(None, 2)[2] if len(words) > 2 else ""
                else:
                    text = line
                if collecting:
                    # Connections end at the first option; routing points look alike.
                    cut = re.search(r"(^|\s)[+;]", text)
                    if cut:
                        text = text[:cut.start()]
                        collecting = False
                    for cell, pin in CONNECTION.findall(text):
                        if cell == "PIN":
                            layout.net_pins[net].append(("PIN", pin))
                        else:
                            layout.net_pins[net].append((cell, pin))
                            layout.pin_net[(cell, pin)] = net
    if not layout.cells or not layout.net_pins:
        raise ReportError(f"{path}: no COMPONENTS or NETS section")
    return layout


def plain(name):
    return name.replace("\\", "")


# MASTERS

SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL|ICG|ASYNC_DFF)")
LATCH = re.compile(r"^(DLL|DHL)")


def base(master):
    return master.split("_ASAP7")[0]


def is_buffer(master):
    return base(master).startswith(("BUF", "HB"))


def is_inverter(master):
    return base(master).startswith("INV")


def is_sequential(masters, master):
    return masters[master]["class"] == "BLOCK" or bool(SEQUENTIAL.match(master))


def is_clock_gate(master):
    return master.startswith("ICG")


def is_physical(master):
    return bool(re.match(r"^(FILLER|DECAP|TAPCELL)", master))


# ORIGIN

ORIGIN_ORDER = [
    "synthesis", "scan-enable tree", "lockup latches", "clock tree", "setup repair",
    "electrical repair", "hold fixing", "port buffers", "spare cells", "ECO pads", "physical only",
]

NAME_RULES = [
    (re.compile(r"^clkbuf_"), "clock tree", "tree buffers"),
    (re.compile(r"_clock_tap$"), "clock tree", "SRAM clock taps"),
    (re.compile(r"^ring_clk_delay\d*$"), "clock tree", "ring_clk delay buffers"),
    (re.compile(r"^hold_pad_\d+$"), "ECO pads", "hold pads"),
    (re.compile(r"^hold\d+$"), "hold fixing", "hold repair"),
    (re.compile(r"^scan_lockup_\d+_\d+$"), "lockup latches", "lockup latches"),
    (re.compile(r"^spare_\d+_"), "spare cells", "spare cells"),
    (re.compile(r"^(input|output)\d+$"), "port buffers", "port buffers"),
    (re.compile(r"^scan_(in|out)_\d+_buffer$"), "port buffers", "scan port buffers"),
    (re.compile(r"^rebuffer\d+$"), "setup repair", "timing-driven buffering"),
    (re.compile(r"^remap\d+$"), "setup repair", "remapped logic"),
    (re.compile(r"^load_slew\d+$"), "electrical repair", "slew and load buffers"),
    (re.compile(r"^(FILLER|PHY_EDGE_ROW|TAP_TAPCELL_ROW)_"), "physical only", None),
    (re.compile(r"^_\d+_$"), "synthesis", None),
]


def origin_of(layout, masters, name, enable_tree):
    master = layout.cells[name]
    if master not in masters:
        raise ReportError(f"cell {plain(name)} has master {master}, which no LEF defines")
    kind_class = masters[master]["class"]
    if is_physical(master):
        if not re.match(r"^(FILLER|PHY_EDGE_ROW|TAP_TAPCELL_ROW)_", name):
            raise ReportError(f"physical cell {plain(name)} ({master}) has a name of no known origin")
        if master.startswith("TAPCELL"):
            return "physical only", "edge cells" if name.startswith("PHY_EDGE") else "taps"
        return "physical only", "fillers"
    if kind_class == "BLOCK":
        return "synthesis", "SRAM macros"
    if is_clock_gate(master):
        if name.startswith("clockgate$") or re.search(r"\.u_icg$", name):
            return "clock tree", "clock gates"
        raise ReportError(f"clock gate {plain(name)} has a name of no known origin")
    for pattern, origin, kind in NAME_RULES:
        if not pattern.search(name):
            continue
        if origin == "physical only":
            raise ReportError(f"cell {plain(name)} is named as a physical cell but is {master}")
        if origin in ("setup repair", "electrical repair") and name in enable_tree:
            return "scan-enable tree", "enable buffers"
        if origin == "synthesis":
            return origin, synthesis_kind(masters, master)
        return origin, kind
    # Repair of tie fanout copies a tie cell next to each load and names it after it.
    copied = re.match(r"^(.+)_\d+$", name)
    if base(master).startswith("TIE") and copied and copied.group(1) in layout.cells:
        return "electrical repair", "tie copies"
    # Synthesized registers and ties keep their RTL names.
    if re.match(r"^u_\w+", name) and "$_" in name:
        return "synthesis", synthesis_kind(masters, master)
    raise ReportError(f"cell {plain(name)} ({master}) has a name of no known origin")


def synthesis_kind(masters, master):
    if is_sequential(masters, master):
        return "registers"
    if base(master).startswith("TIE"):
        return "ties"
    return "logic"


# CONNECTIVITY

class Netlist:
    def __init__(self, layout, masters):
        self.layout = layout
        self.masters = masters
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for net, pins in layout.net_pins.items():
            for cell, pin in pins:
                if cell == "PIN":
                    if layout.ports.get(pin) == "INPUT":
                        self.set_driver(net, ("PIN", pin))
                    else:
                        self.loads[net].append(("PIN", pin))
                    continue
                direction = self.direction(cell, pin)
                if direction == "OUTPUT":
                    self.set_driver(net, (cell, pin))
                elif direction == "INPUT":
                    self.loads[net].append((cell, pin))
                else:
                    raise ReportError(f"pin {plain(cell)}/{pin} has direction '{direction}'")
        self.clock_memo = {}
        self.launch_memo = {}

    def set_driver(self, net, pin):
        if net in self.driver:
            raise ReportError(f"net {plain(net)} has two drivers")
        self.driver[net] = pin

    def master(self, cell):
        return self.layout.cells[cell]

    def direction(self, cell, pin):
        master = self.masters.get(self.master(cell))
        if master is None or pin not in master["pins"]:
            raise ReportError(f"pin {plain(cell)}/{pin} is not in its LEF macro")
        return master["pins"][pin]["direction"]

    def inputs(self, cell):
        found = []
        for pin, facts in self.masters[self.master(cell)]["pins"].items():
            if facts["direction"] == "INPUT" and (cell, pin) in self.layout.pin_net:
                found.append((pin, self.layout.pin_net[(cell, pin)]))
        return found

    def outputs(self, cell):
        found = []
        for pin, facts in self.masters[self.master(cell)]["pins"].items():
            if facts["direction"] == "OUTPUT" and (cell, pin) in self.layout.pin_net:
                found.append(self.layout.pin_net[(cell, pin)])
        return found

    def clock_pin(self, cell):
        master = self.masters[self.master(cell)]
        for pin in ("CLK", "clk"):
            if pin in master["pins"]:
                return pin
        raise ReportError(f"register {plain(cell)} has no clock pin")

    # Clock of a net: back through buffers, inverters and clock gates to a port
    def clock_of_net(self, net):
        seen = []
        answer = "?"
        while net is not None:
            if net in self.clock_memo:
                answer = self.clock_memo[net]
                break
            if net in seen:
                raise ReportError(f"clock trace loops at net {plain(net)}")
            seen.append(net)
            driver = self.driver.get(net)
            if driver is None:
                break
            cell, pin = driver
            if cell == "PIN":
                answer = pin
                break
            master = self.master(cell)
            if is_clock_gate(master):
                net = self.layout.pin_net.get((cell, "CLK"))
            elif is_buffer(master) or is_inverter(master):
                net = self.layout.pin_net.get((cell, "A"))
            else:
                break
        for visited in seen:
            self.clock_memo[visited] = answer
        return answer

    def clock_of(self, cell):
        net = self.layout.pin_net.get((cell, self.clock_pin(cell)))
        if net is None:
            return "?"
        return self.clock_of_net(net)

    # Launch points of a net: back through combinational cells to registers and ports.
    # Each net keeps the set of launching clocks, with "port" for input ports.
    def launches(self, start):
        if start in self.launch_memo:
            return self.launch_memo[start]
        stack = [(start, False)]
        active = set()
        while stack:
            net, expanded = stack.pop()
            if net in self.launch_memo:
                continue
            driver = self.driver.get(net)
            if driver is None:
                self.launch_memo[net] = frozenset()
                continue
            cell, pin = driver
            if cell == "PIN":
                self.launch_memo[net] = frozenset(["port"])
                continue
            master = self.master(cell)
            if is_sequential(self.masters, master):
                self.launch_memo[net] = frozenset([self.clock_of(cell)])
                continue
            inputs = [input_net for _, input_net in self.inputs(cell)]
            if expanded:
                found = set()
                for input_net in inputs:
                    found |= self.launch_memo.get(input_net, frozenset())
                self.launch_memo[net] = frozenset(found)
                active.discard(net)
                continue
            if net in active:
                raise ReportError(f"combinational loop through net {plain(net)}")
            active.add(net)
            stack.append((net, True))
            for input_net in inputs:
                if input_net not in self.launch_memo:
                    stack.append((input_net, False))
        return self.launch_memo[start]

    # First non-buffer pins beyond a net
    def sinks(self, net, skip=()):
        found = []
        front = [net]
        seen = set()
        while front:
            current = front.pop()
            if current in seen:
                continue
            seen.add(current)
            for cell, pin in self.loads.get(current, []):
                if cell != "PIN" and cell not in skip and is_buffer(self.master(cell)):
                    front.extend(self.outputs(cell))
                elif cell not in skip:
                    found.append((cell, pin))
        return found

    # First non-buffer driver behind a net
    def source(self, net):
        for _ in range(1000):
            driver = self.driver.get(net)
            if driver is None or driver[0] == "PIN":
                return driver
            cell, pin = driver
            if not is_buffer(self.master(cell)):
                return driver
            net = self.layout.pin_net.get((cell, "A"))
        raise ReportError(f"buffer trace from {plain(net)} does not end")


def enable_tree(netlist, port):
    net = None
    for name, pins in netlist.layout.net_pins.items():
        if ("PIN", port) in pins:
            net = name
            break
    if net is None:
        raise ReportError(f"port {port} is on no net")
    found = set()
    front = [net]
    while front:
        current = front.pop()
        for cell, pin in netlist.loads.get(current, []):
            if cell == "PIN" or cell in found:
                continue
            master = netlist.master(cell)
            if is_buffer(master) or is_inverter(master):
                found.add(cell)
                front.extend(netlist.outputs(cell))
    return found


# HOLD CHAINS

MARGINS = (0, 12, 15)                   # ps: none, the ECO's and the repair's hold margins
HOLD_CELL = re.compile(r"^hold(_pad_)?\d+$")
CLASSES = ["scan-in hop", "one clock", "other clock", "input port", "SRAM input", "other"]
CLASS_TITLES = {
    "scan-in hop": "scan-in hop within a chain",
    "one clock": "functional register, one clock",
    "other clock": "register fed from the other clock",
    "input port": "input port",
    "SRAM input": "SRAM input pin",
    "other": "other",
    "mixed": "mixed",
}


def unit_of(name):
    found = re.match(r"^(u_[A-Za-z0-9_]+)", plain(name))
    return found.group(1) if found else "(top)"


# Vt of a master from its name
def vt_of(master):
    found = re.search(r"_ASAP7_75t_([A-Z]+)$", master)
    return found.group(1) if found else "-"


# The unit of a cell: its own, where its name carries one, or else the unit that
# most of the named cells that its outputs reach belong to.
def units_by_cone(netlist):
    found = {}

    def reach(cell, depth):
        if cell in found:
            return found[cell]
        own = re.match(r"^(u_[A-Za-z0-9_]+)\.", plain(cell))
        if own:
            found[cell] = own.group(1)
            return found[cell]
        if depth > 64:
            return None
        found[cell] = None
        votes = collections.Counter()
        for net in netlist.outputs(cell):
            for load, pin in netlist.loads.get(net, []):
                unit = "(port)" if load == "PIN" else reach(load, depth + 1)
                if unit is not None:
                    votes[unit] += 1
        found[cell] = votes.most_common(1)[0][0] if votes else "(top)"
        return found[cell]

    return {cell: reach(cell, 0) or "(top)" for cell in netlist.layout.cells}


def hold_chains(netlist):
    cells = [name for name in netlist.layout.cells if HOLD_CELL.match(name)]
    members = set(cells)
    parent = {name: name for name in cells}

    def root(name):
        while parent[name] != name:
            parent[name] = parent[parent[name]]
            name = parent[name]
        return name

    for name in cells:
        for net in netlist.outputs(name):
            for cell, pin in netlist.loads.get(net, []):
                if cell in members:
                    parent[root(cell)] = root(name)
    groups = collections.defaultdict(list)
    for name in cells:
        groups[root(name)].append(name)

    chains = []
    for group in groups.values():
        inside = set(group)
        heads = []
        for name in group:
            input_net = netlist.layout.pin_net.get((name, "A"))
            driver = netlist.driver.get(input_net)
            if driver is None or driver[0] not in inside:
                heads.append((name, input_net))
        if len(heads) != 1:
            raise ReportError(f"hold cells {', '.join(sorted(map(plain, group)))} have {len(heads)} inputs")
        head, input_net = heads[0]
        ends = []
        branched = False
        for name in group:
            outs = netlist.outputs(name)
            inner = [cell for net in outs for cell, _ in netlist.loads.get(net, []) if cell in inside]
            outer = [pin for net in outs for pin in netlist.loads.get(net, []) if pin[0] not in inside]
            if len(inner) > 1 or (inner and outer):
                branched = True
            if outer:
                ends.append(name)
        chains.append({"cells": sorted(group), "head": head, "input": input_net,
                       "ends": ends, "branched": branched})
    return chains


def class_of_sink(netlist, chain, sink):
    cell, pin = sink
    if cell == "PIN":
        return "other", "(port)", "output port"
    master = netlist.master(cell)
    if netlist.masters[master]["class"] == "BLOCK":
        return "SRAM input", unit_of(cell), "SRAM"
    if pin == "SI" or LATCH.match(master):
        source = netlist.source(chain["input"])
        if source is not None and source[0] != "PIN" and is_sequential(netlist.masters, netlist.master(source[0])):
            return "scan-in hop", unit_of(cell), "scan"
        if pin == "SI":
            launched = netlist.launches(chain["input"])
            return ("input port" if "port" in launched else "other"), unit_of(cell), "scan input"
    clock = netlist.clock_of(cell)
    launched = netlist.launches(chain["input"])
    registers = {name for name in launched if name != "port"}
    if registers - {clock}:
        return "other clock", unit_of(cell), "crossing"
    if "port" in launched:
        return "input port", unit_of(cell), "port"
    if registers == {clock}:
        return "one clock", unit_of(cell), "register"
    return "other", unit_of(cell), "no launch found"


# Ends behind a chain: registers, SRAMs and ports reached through buffers, and
# through combinational cells where the chain feeds logic. Each end comes with
# the chain's output pin, so that it is timed on the path that the chain delays.
def chain_ends(netlist, chain, depth_limit=8, end_limit=64):
    inside = set(chain["cells"])
    ends = []
    for name in chain["ends"]:
        for net in netlist.outputs(name):
            through = f"{name}/Y"
            front = [(sink, 0) for sink in netlist.sinks(net, skip=inside)]
            seen = set()
            while front:
                (cell, pin), depth = front.pop()
                if (cell, pin) in seen:
                    continue
                seen.add((cell, pin))
                if cell == "PIN" or is_sequential(netlist.masters, netlist.master(cell)):
                    ends.append(((cell, pin), through))
                    continue
                if depth >= depth_limit or len(ends) >= end_limit:
                    ends.append(((cell, pin), "cone"))
                    continue
                for output in netlist.outputs(cell):
                    front.extend((sink, depth + 1) for sink in netlist.sinks(output))
    return ends


# TIMING FROM THE TCL

def read_timing(paths):
    rows = collections.defaultdict(dict)
    covered = {}
    untimed = collections.Counter()
    for path in paths:
        covered[path] = set()
        with open(path) as timing:
            for number, line in enumerate(timing, 1):
                if not line.startswith("hold_end "):
                    continue
                fields = line.split()
                if len(fields) != 13:
                    raise ReportError(f"{path}:{number}: unparsed line: {line.strip()}")
                _, pin, through, mode, slack, capture, launch, hold, cell, master, clock_to_output, required, \
                    arrival = fields
                key = f"{plain(pin)}|{plain(through)}"
                covered[path].add(key)
                if slack == "none":
                    rows[key][mode] = None
                    untimed[path] += 1
                    continue
                try:
                    rows[key][mode] = {
                        "slack": float(slack), "capture": float(capture), "launch": float(launch),
                        "hold": float(hold), "cell": cell, "master": master,
                        "clock_to_output": None if clock_to_output == "-" else float(clock_to_output),
                        "required": float(required), "arrival": float(arrival),
                    }
                except ValueError:
                    raise ReportError(f"{path}:{number}: unparsed line: {line.strip()}")
    if not rows:
        raise ReportError("the timing files hold no hold_end lines")
    # A mode whose clocks stop at the clock gates leaves most ends without a path.
    for path, keys in covered.items():
        if untimed[path] * 2 > len(keys):
            raise ReportError(f"{path} leaves {untimed[path]} of its {len(keys)} ends without a hold path")
    return rows, covered


def spread(values):
    if not values:
        return "-"
    mean = statistics.fmean(values)
    deviation = statistics.pstdev(values) if len(values) > 1 else 0.0
    return f"{mean:6.1f} ±{deviation:5.1f}"


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Placed cells by origin and the ends that hold fixing protects")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF files (default: the kit's cells and SRAMs)")
    parser.add_argument("--ends", help="write the sink pins of the hold chains to this file")
    parser.add_argument("--timing", action="append", default=[], help="output of flow/hold_ends.tcl, once a mode")
    parser.add_argument("--corner", default="FF", help="corner of the timing files, for the title")
    parser.add_argument("--enable", default="scan_en")
    parser.add_argument("--list", type=int, default=20, help="mixed chains listed at most")
    args = parser.parse_args()

    masters = {}
    for path in args.lef or kit_lefs():
        read_lef(path, masters)
    layout = read_def(args.def_file)
    netlist = Netlist(layout, masters)

    # CELLS BY ORIGIN
    tree = enable_tree(netlist, args.enable)
    counts = collections.Counter()
    areas = collections.defaultdict(float)
    for name, master in layout.cells.items():
        origin, kind = origin_of(layout, masters, name, tree)
        width, height = masters[master]["size"]
        counts[(origin, kind)] += 1
        areas[(origin, kind)] += width * height

    print(f"CELLS BY ORIGIN ({args.def_file})")
    print(f"{'origin':<20} {'kind':<24} {'cells':>8} {'area_um2':>11}")
    total_cells = 0
    total_area = 0.0
    placed_cells = 0
    placed_area = 0.0
    for origin in ORIGIN_ORDER:
        kinds = sorted(kind for o, kind in counts if o == origin)
        if not kinds:
            print(f"{origin:<20} {'-':<24} {0:>8} {0.0:>11.2f}")
            continue
        cells = sum(counts[(origin, kind)] for kind in kinds)
        area = sum(areas[(origin, kind)] for kind in kinds)
        print(f"{origin:<20} {'':<24} {cells:>8} {area:>11.2f}")
        for kind in kinds:
            print(f"{'':<20} {kind:<24} {counts[(origin, kind)]:>8} {areas[(origin, kind)]:>11.2f}")
        total_cells += cells
        total_area += area
        if origin != "physical only":
            placed_cells += cells
            placed_area += area
    print(f"{'all but physical':<20} {'':<24} {placed_cells:>8} {placed_area:>11.2f}")
    print(f"{'all':<20} {'':<24} {total_cells:>8} {total_area:>11.2f}")
    print()

    # CELLS BY VT AND UNIT
    # Physical cells are left out, as the SLVT share counts them.
    logic = [name for name, master in layout.cells.items()
             if not is_physical(master) and masters[master]["class"] != "BLOCK"]
    cone_units = units_by_cone(netlist)
    vt_counts = collections.defaultdict(collections.Counter)
    for name in logic:
        vt_counts[cone_units[name]][vt_of(layout.cells[name])] += 1
    flavours = sorted({vt for counter in vt_counts.values() for vt in counter})
    all_slvt = sum(counter["SL"] for counter in vt_counts.values())
    print(f"CELLS BY VT AND UNIT: {all_slvt} SLVT of {len(logic)} cells, {100 * all_slvt / max(len(logic), 1):.1f}%")
    print(f"{'unit':<20} {'cells':>8} " + " ".join(f"{vt:>7}" for vt in flavours) +
          f" {'SLVT %':>7} {'of all SLVT':>11}")
    for unit in sorted(vt_counts):
        counter = vt_counts[unit]
        cells = sum(counter.values())
        print(f"{unit:<20} {cells:>8} " + " ".join(f"{counter[vt]:>7}" for vt in flavours) +
              f" {100 * counter['SL'] / cells:>7.1f} {100 * counter['SL'] / max(all_slvt, 1):>11.1f}")
    print()

    # HOLD CHAINS
    chains = hold_chains(netlist)
    rows = {kind: {"chains": 0, "cells": 0, "area": 0.0, "lengths": collections.Counter(),
                   "units": collections.Counter(), "ends": {}} for kind in CLASSES + ["mixed"]}
    mixed = []
    classified = []
    wide = 0
    branched = sum(chain["branched"] for chain in chains)
    ends_out = {}
    for chain in chains:
        ends = chain_ends(netlist, chain)
        if not ends:
            raise ReportError(f"hold chain at {plain(chain['head'])} reaches no pin")
        found = collections.defaultdict(list)
        for sink, through in ends:
            if through == "cone":
                found["other"].append((sink, "(cone)", "cone too wide", "cone"))
                continue
            kind, unit, detail = class_of_sink(netlist, chain, sink)
            found[kind].append((sink, unit, detail, through))
        if any(through == "cone" for _, through in ends):
            wide += 1
        classified.append((chain, found))
        kind = next(iter(found)) if len(found) == 1 else "mixed"
        if kind == "mixed":
            mixed.append((chain, found))
        row = rows[kind]
        row["chains"] += 1
        row["cells"] += len(chain["cells"])
        row["area"] += sum(masters[layout.cells[name]]["size"][0] * masters[layout.cells[name]]["size"][1]
                           for name in chain["cells"])
        row["lengths"][min(len(chain["cells"]), 5)] += 1
        for end_kind, entries in found.items():
            for sink, unit, detail, through in entries:
                row["units"][unit] += 1
                if sink[0] == "PIN" or through == "cone":
                    continue
                pin = f"{sink[0]}/{sink[1]}"
                row["ends"].setdefault(pin, through)
                ends_out[(pin, through)] = end_kind

    hold_cells = sum(len(chain["cells"]) for chain in chains)
    print(f"HOLD CHAINS: {len(chains)} chains of {hold_cells} cells ({branched} branched, "
          f"{wide} with a cone too wide to follow)")
    print(f"{'class':<36} {'chains':>6} {'cells':>6} {'len1':>5} {'len2':>5} {'len3':>5} {'len4':>5} "
          f"{'len5+':>5} {'area_um2':>9}  top units (by end)")
    for kind in CLASSES + ["mixed"]:
        row = rows[kind]
        units = ", ".join(f"{unit} {count}" for unit, count in row["units"].most_common(3))
        lengths = " ".join(f"{row['lengths'][size]:>5}" for size in range(1, 6))
        print(f"{CLASS_TITLES[kind]:<36} {row['chains']:>6} {row['cells']:>6} {lengths} {row['area']:>9.2f}  {units}")
    print()

    if mixed:
        shapes = collections.Counter(" + ".join(sorted(found)) for chain, found in mixed)
        print(f"MIXED CHAINS: {len(mixed)}, by the classes that they feed")
        for shape, count in shapes.most_common():
            print(f"  {count:>5}  {shape}")
        print(f"  the first {min(len(mixed), args.list)}:")
        for chain, found in mixed[:args.list]:
            parts = []
            for kind, entries in found.items():
                sample = entries[0][0]
                parts.append(f"{kind} x{len(entries)} (e.g. {plain(sample[0])}/{sample[1]})")
            print(f"  {plain(chain['head'])} ({len(chain['cells'])} cells): {'; '.join(parts)}")
        print()
    details = collections.Counter()
    for chain, found in classified:
        for sink, unit, detail, through in found.get("other", []):
            details[detail] += 1
    if details:
        print("OTHER ENDS: " + ", ".join(f"{what} {count}" for what, count in details.most_common()))
        print()

    if args.ends:
        with open(args.ends, "w") as ends_file:
            for (pin, through), kind in sorted(ends_out.items()):
                ends_file.write(f"{pin} {kind.replace(' ', '_')} {through}\n")
        print(f"{len(ends_out)} ends written to {args.ends}")
        print()

    # CAUSES
    if args.timing:
        timing, covered = read_timing(args.timing)
        wanted = {f"{plain(pin)}|{plain(through)}" for pin, through in ends_out}
        for path, keys in covered.items():
            if wanted - keys:
                raise ReportError(f"{path} times {len(wanted & keys)} of the {len(wanted)} ends")
        print(f"CAUSES at {args.corner}, ps: mean ± standard deviation over the ends of each class, "
              "each end at its worst mode")
        print(f"{'class':<36} {'ends':>5} {'timed':>5} {'func':>5} {'shift':>5} {'both':>5} {'port':>5} {'xclk':>5} "
              f"{'capture-launch':>15} "
              f"{'unc-crpr':>14} {'lib hold':>14} {'clock-to-out':>14} {'need':>14} {'slack':>14} " +
              " ".join(f"{'m' + str(margin):>5}" for margin in MARGINS))
        worst_of = {}
        by_plain = {plain(name): name for name in layout.cells}
        for kind in CLASSES + ["mixed"]:
            row = rows[kind]
            if not row["ends"]:
                continue
            columns = collections.defaultdict(list)
            modes = collections.Counter()
            for pin, through in row["ends"].items():
                key = f"{plain(pin)}|{plain(through)}"
                if key not in timing:
                    raise ReportError(f"end {plain(pin)} of class '{kind}' is missing from the timing files")
                by_mode = {mode: facts for mode, facts in timing[key].items() if facts is not None}
                if not by_mode:
                    continue
                mode, facts = min(by_mode.items(), key=lambda item: item[1]["slack"])
                worst_of[(pin, through)] = facts["slack"]
                slacks = [other["slack"] for other in by_mode.values()]
                modes["both" if len(slacks) == 2 and max(slacks) - min(slacks) < 0.05 else mode] += 1
                clock_to_output = facts["clock_to_output"] or 0.0
                columns["skew"].append(facts["capture"] - facts["launch"])
                columns["unc"].append(facts["required"] - facts["capture"] - facts["hold"])
                columns["hold"].append(facts["hold"])
                if facts["clock_to_output"] is not None:
                    columns["output"].append(facts["clock_to_output"])
                need = facts["required"] - facts["launch"] - clock_to_output
                columns["need"].append(need)
                columns["slack"].append(facts["slack"])
                for margin in MARGINS:
                    if need + margin > 0:
                        modes[f"margin {margin}"] += 1
                sink_cell = pin.rsplit("/", 1)[0]
                launch_cell = by_plain.get(facts["cell"])
                if facts["master"] == "port":
                    modes["port"] += 1
                elif launch_cell is not None and \
                        netlist.clock_of(launch_cell) != netlist.clock_of(sink_cell):
                    modes["crossing"] += 1
            timed = modes["func"] + modes["shift"] + modes["both"]
            print(f"{CLASS_TITLES[kind]:<36} {len(row['ends']):>5} {timed:>5} {modes['func']:>5} {modes['shift']:>5} "
                  f"{modes['both']:>5} {modes['port']:>5} {modes['crossing']:>5} {spread(columns['skew']):>15} {spread(columns['unc']):>14} "
                  f"{spread(columns['hold']):>14} {spread(columns['output']):>14} {spread(columns['need']):>14} "
                  f"{spread(columns['slack']):>14} " +
                  " ".join(f"{modes[f'margin {margin}']:>5}" for margin in MARGINS))
        print("both: func and shift within 0.05 ps; port, xclk: the worst path launches at a port, on the other clock")
        print("unc-crpr: uncertainty less reconvergence credit (required - capture - lib hold)")
        print("need: required - launch - clock-to-out, the least data path delay for zero slack;"
              " the flow asks for 15 ps more at repair and 12 ps at the ECO")
        print("ends launched at a port count their input delay as the launch and no clock-to-out")
        print("m0, m12, m15: ends that a path of no delay would leave under 0, 12 and 15 ps of slack")
        print()

        # The end with the least slack through a mixed chain is the one that asked for it.
        deciding = collections.Counter()
        for chain, found in mixed:
            candidates = [(worst_of[(f"{sink[0]}/{sink[1]}", through)], kind)
                          for kind, entries in found.items() for sink, unit, detail, through in entries
                          if (f"{sink[0]}/{sink[1]}", through) in worst_of]
            if candidates:
                deciding[min(candidates)[1]] += 1
            else:
                deciding["untimed"] += 1
        if mixed:
            print(f"MIXED CHAINS AT {args.corner} by the class of their end with the least slack: " +
                  ", ".join(f"{CLASS_TITLES.get(kind, kind)} {count}" for kind, count in deciding.most_common()))
            print()

if __name__ == "__main__":
    try:
        main()
    except ReportError as error:
        print(f"cell report: {error}", file=sys.stderr)
        sys.exit(1)
