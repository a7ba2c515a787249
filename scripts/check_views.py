#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys
from pathlib import Path

# RULES
NOTCH_WIDTH = 0.6                 # of the box width, northeast
NOTCH_HEIGHT = 0.5                # of the box height
GRID_TOLERANCE = 0.01             # of the box, for rounding to rows and sites
EDGE_TOLERANCE = 0.001            # um
SIGNAL_LAYERS = ["M%d" % n for n in range(1, 8)]
SUPPLY_LAYERS = ["M8", "M9"]
CORNERS = ["ss", "tt", "ff"]
OVERLAP = "OVERLAP"
MODES = ["func", "shift", "capture"]
CHAIN_COUNT = 12
CAPTURE_CLOCKS = ["clk_core", "clk_rx"]
TIMED_INPUT = "scan_en"            # the input that the capture views must time

failures = []


def fail(message):
    failures.append(message)
    print("FAIL  " + message)


def passed(message):
    print("ok    " + message)


def listed(names, count=5):
    names = sorted(names)
    more = " and %d more" % (len(names) - count) if len(names) > count else ""
    return ", ".join(names[:count]) + more


# GEOMETRY
def area(rect):
    return max(0.0, rect[2] - rect[0]) * max(0.0, rect[3] - rect[1])


def intersection(first, second):
    return (max(first[0], second[0]), max(first[1], second[1]), min(first[2], second[2]), min(first[3], second[3]))


def union_area(rects):
    # Sweep over x: each slab between neighbouring edges adds its covered length in y.
    xs = sorted({x for rect in rects for x in (rect[0], rect[2])})
    total = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered = 0.0
        top = None
        for bottom, upper in spans:
            if top is None or bottom > top:
                covered += upper - bottom
                top = upper
            elif upper > top:
                covered += upper - top
                top = upper
        total += covered * (right - left)
    return total


def l_pieces(width, height, notch):
    return [(0.0, 0.0, width, notch[1]), (0.0, notch[1], notch[0], height)]


def covered_in(region, rects):
    clipped = [intersection(rect, piece) for rect in rects for piece in region]
    return union_area([rect for rect in clipped if area(rect) > 0])


# LEF
def read_lef(path, design):
    macro = None
    pin = None
    in_obs = False
    layer = None
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            if words[1] == design:
                macro = {"size": None, "pins": {}, "obs": {}}
            continue
        if macro is None or macro.get("done"):
            continue
        if words[:2] == ["END", design]:
            macro["done"] = True
        elif words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            macro["pins"][words[1]] = pin
            layer = None
        elif pin is not None and words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif pin is not None and words[0] == "USE":
            pin["use"] = words[1]
        elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] in macro["pins"]:
            pin = None
        elif words[0] == "OBS":
            in_obs = True
            layer = None
        elif in_obs and words == ["END"]:
            in_obs = False
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and layer:
            values = [float(word) for word in words[1:] if word not in (";", "MASK")][-4:]
            rect = (min(values[0], values[2]), min(values[1], values[3]), max(values[0], values[2]), max(values[1], values[3]))
            if in_obs:
                macro["obs"].setdefault(layer, []).append(rect)
            elif pin is not None:
                pin["shapes"].append((layer, rect))
        elif words[0] == "POLYGON":
            print("      note: a POLYGON on %s is not read" % layer)
    return macro


# LIBERTY
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|\\\n|[{}();:,]|[^\s{}();:,"]+', re.S)


def liberty_groups(text):
    tokens = [token for token in TOKEN.findall(text) if not token.startswith("/*") and token != "\\\n"]
    position = 0

    def group():
        nonlocal position
        items = []
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                # The value is one token. write_timing_model leaves the semicolon off after area.
                value = tokens[position + 1].strip('"')
                position += 2
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                items.append(("attribute", name, value))
            elif tokens[position] == "(":
                arguments = []
                position += 1
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        arguments.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    body = group()
                    position += 1
                    items.append(("group", name, arguments, body))
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    items.append(("complex", name, arguments))
        return items

    return group()


def attribute(body, name):
    for item in body:
        if item[0] == "attribute" and item[1] == name:
            return item[2]
    return None


def read_liberty(path, design):
    top = liberty_groups(Path(path).read_text())
    library = next((item for item in top if item[0] == "group" and item[1] == "library"), None)
    if library is None:
        return None
    time_unit = attribute(library[3], "time_unit") or "1ns"
    scale_ps = {"1ps": 1.0, "10ps": 10.0, "100ps": 100.0, "1ns": 1000.0}.get(time_unit.replace(" ", ""), None)
    cell = next((item for item in library[3] if item[0] == "group" and item[1] == "cell" and item[2][:1] == [design]), None)
    if cell is None:
        return {"cell": None}
    pins = {}
    timings = {}

    def walk(body, inherited):
        for item in body:
            if item[0] != "group":
                continue
            if item[1] in ("bus", "bundle"):
                walk(item[3], attribute(item[3], "direction") or inherited)
            elif item[1] == "pin":
                for name in item[2]:
                    pins[name] = attribute(item[3], "direction") or inherited
                    timings[name] = [entry[3] for entry in item[3] if entry[0] == "group" and entry[1] == "timing"]

    walk(cell[3], None)
    return {"cell": cell, "pins": pins, "timings": timings, "scale_ps": scale_ps, "time_unit": time_unit}


def table(body, name):
    for item in body:
        if item[0] == "group" and item[1] == name:
            index = values = None
            for entry in item[3]:
                if entry[0] == "complex" and entry[1] == "index_1":
                    index = [float(value) for value in " ".join(entry[2]).replace(",", " ").split()]
                elif entry[0] == "complex" and entry[1] == "values":
                    values = [float(value) for value in " ".join(entry[2]).replace(",", " ").split()]
            if values and not index:
                index = [0.0] * len(values)
            return index, values
    return None, None


def interpolate(index, values, load):
    if len(values) == 1:
        return values[0]
    for low in range(len(index) - 1):
        if load <= index[low + 1] or low == len(index) - 2:
            span = index[low + 1] - index[low]
            return values[low] + (values[low + 1] - values[low]) * (load - index[low]) / span
    return values[-1]


# VERILOG
NETLIST_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}


class NetlistError(Exception):
    pass


class Netlist:
    """Ports, instances and connections of one flat module."""

    def __init__(self, path, design):
        self.ports = {}
        self.buses = {}
        self.instances = []
        self.alias = {}
        self.text = Path(path).read_text(errors="replace")
        found = False
        statement = []
        for match in NETLIST_TOKEN.finditer(self.text):
            token = match.group()
            if token.startswith(("//", "/*")):
                continue
            if not statement and token == "endmodule":
                if not found:
                    raise NetlistError("endmodule before module %s" % design)
                break
            statement.append((token, match.start()))
            if token == ";":
                found = self.statement(statement, design, found)
                statement = []
        else:
            raise NetlistError("no endmodule in %s" % path)
        self.connect()

    def line(self, position):
        return self.text.count("\n", 0, position) + 1

    def statement(self, tokens, design, found):
        words = [token for token, _ in tokens]
        try:
            if words[0] == "module":
                if words[1] != design or found:
                    raise ValueError
                return True
            if not found:
                raise ValueError
            if words[0] in ("input", "output", "inout", "wire"):
                self.declaration(words)
            elif words[0] == "assign":
                targets, position = self.reference(words, 1)
                if words[position] != "=":
                    raise ValueError
                sources, position = self.reference(words, position + 1)
                if words[position] != ";" or len(targets) != len(sources) or None in targets:
                    raise ValueError
                for target, source in zip(targets, sources):
                    if source is not None:
                        self.join(target, source)
            else:
                self.instance(words)
        except (ValueError, IndexError):
            raise NetlistError("line %d: cannot parse %s" % (self.line(tokens[0][1]), " ".join(words[:8])))
        return found

    def declaration(self, words):
        position = 1
        bits = None
        if words[position] == "[":
            high, low = int(words[position + 1]), int(words[position + 3])
            if words[position + 2] != ":" or words[position + 4] != "]":
                raise ValueError
            step = 1 if high >= low else -1
            bits = list(range(low, high + step, step))
            position += 5
        while True:
            name = identifier(words[position])
            if words[0] != "wire":
                for bit in ([None] if bits is None else bits):
                    self.ports[name if bit is None else "%s[%d]" % (name, bit)] = words[0]
            if bits is not None:
                self.buses[name] = bits
            if words[position + 1] == ";":
                return
            if words[position + 1] != ",":
                raise ValueError
            position += 2

    def reference(self, words, position):
        """Net names of one connection and the position after it; None for a constant."""
        if words[position] == "{":
            names = []
            position += 1
            while True:
                part, position = self.reference(words, position)
                names += part
                if words[position] == "}":
                    return names, position + 1
                if words[position] != ",":
                    raise ValueError
                position += 1
        if re.match(r"\d+'", words[position]):
            return [None], position + 1
        name = identifier(words[position])
        position += 1
        if words[position] == "[":
            high = int(words[position + 1])
            if words[position + 2] == "]":
                return ["%s[%d]" % (name, high)], position + 3
            low = int(words[position + 3])
            if words[position + 2] != ":" or words[position + 4] != "]":
                raise ValueError
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)], position + 5
        if name in self.buses:
            return ["%s[%d]" % (name, bit) for bit in reversed(self.buses[name])], position
        return [name], position

    def instance(self, words):
        master = identifier(words[0])
        name = identifier(words[1])
        if words[2] != "(":
            raise ValueError
        pins = {}
        position = 3
        while words[position] != ")":
            if words[position] != "." or words[position + 2] != "(":
                raise ValueError
            pin = words[position + 1]
            position += 3
            nets = []
            if words[position] != ")":
                nets, position = self.reference(words, position)
            if words[position] != ")":
                raise ValueError
            pins[pin] = nets
            position += 1
            if words[position] == ",":
                position += 1
        if words[position + 1] != ";":
            raise ValueError
        self.instances.append((master, name, pins))

    def canonical(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def join(self, first, second):
        first, second = self.canonical(first), self.canonical(second)
        if first != second:
            self.alias[second] = first

    def connect(self):
        self.loads = {}
        self.drivers = {}
        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers.setdefault(self.canonical(port), []).append(("port", port, None))
        for index, (master, name, pins) in enumerate(self.instances):
            for pin, nets in pins.items():
                table = self.drivers if pin in OUTPUT_PINS else self.loads
                for net in nets:
                    if net is not None:
                        table.setdefault(self.canonical(net), []).append(("cell", index, pin))

    def net(self, index, pin):
        nets = [net for net in self.instances[index][2].get(pin, []) if net is not None]
        if len(nets) != 1:
            raise NetlistError("%s (%s) has no single net on %s" % (self.instances[index][1],
                               self.instances[index][0], pin))
        return self.canonical(nets[0])

    def driver(self, net):
        sources = self.drivers.get(net, [])
        if len(sources) != 1:
            raise NetlistError("net %s has %d drivers" % (net, len(sources)))
        return sources[0]


def identifier(token):
    if token.startswith("\\"):
        return token[1:]
    if not re.match(r"^[A-Za-z_][\w$]*$", token):
        raise ValueError
    return token


# SCAN CHAINS
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_[LR]$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_[LR]$")
SCAN_FLOP = re.compile(r"^SDF([HL])\w*_ASAP7_75t_[LR]$")
LATCH = re.compile(r"^D([HL])L\w*_ASAP7_75t_[LR]$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_[LR]$")
AND_GATE = re.compile(r"^AND2x\w*_ASAP7_75t_[LR]$")
POLARITIES = ["true", "inverted"]
EDGES = ["rise", "fall"]
LEVELS = ["low", "high"]


def behind_buffers(netlist, net):
    """The first driver behind buffers and inverters, and the inversions passed."""
    inversions = 0
    for _ in range(1000):
        source = netlist.driver(net)
        if source[0] == "cell":
            master = netlist.instances[source[1]][0]
            if BUFFER.match(master) or INVERTER.match(master):
                inversions += bool(INVERTER.match(master))
                net = netlist.net(source[1], "A")
                continue
        return source, inversions
    raise NetlistError("more than 1000 buffers behind net %s" % net)


def netlist_clock(netlist, index, known):
    """Clock port of a cell's CLK pin and the inversions on the way."""
    net = netlist.net(index, "CLK")
    path = []
    inversions = 0
    while net not in known:
        path.append((net, inversions))
        source = netlist.driver(net)
        if source[0] == "port":
            known[net] = (source[1], 0)
            break
        master = netlist.instances[source[1]][0]
        if CLOCK_GATE.match(master):
            net = netlist.net(source[1], "CLK")
        elif BUFFER.match(master) or INVERTER.match(master):
            inversions += bool(INVERTER.match(master))
            net = netlist.net(source[1], "A")
        else:
            raise NetlistError("clock of %s passes through %s (%s)" % (netlist.instances[index][1],
                               netlist.instances[source[1]][1], master))
    port, beyond = known[net]
    for step, before in path:
        known[step] = (port, beyond + inversions - before)
    return known[path[0][0]] if path else known[net]


def scan_out_gates(netlist):
    """The AND gate with test_mode in front of each scan_out port, and its chain input."""
    gates = {}
    for index in range(CHAIN_COUNT):
        port = "scan_out[%d]" % index
        if netlist.ports.get(port) != "output":
            raise NetlistError("no output port %s" % port)
        source, _ = behind_buffers(netlist, netlist.canonical(port))
        if source[0] != "cell" or not AND_GATE.match(netlist.instances[source[1]][0]):
            raise NetlistError("%s is not driven through an AND gate" % port)
        chain_pins = []
        for pin in ("A", "B"):
            enable, inversions = behind_buffers(netlist, netlist.net(source[1], pin))
            if not (enable[0] == "port" and enable[1] == "test_mode" and inversions % 2 == 0):
                chain_pins.append(pin)
        if len(chain_pins) != 1:
            raise NetlistError("gate %s of %s has no single test_mode input" % (netlist.instances[source[1]][1], port))
        gates[source[1]] = chain_pins[0]
    return gates


def successors(netlist, net, gates):
    """SI pins, latch D pins and scan_out ports reached over buffers, inverters and the scan_out gates."""
    found = []
    pending = [(net, 0, False)]
    seen = set()
    while pending:
        net, inversions, gated = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if gated and netlist.ports.get(net) == "output":
            found.append(("end", net, inversions))
        for _, index, pin in netlist.loads.get(net, []):
            master = netlist.instances[index][0]
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append(("cell", index, inversions))
            elif LATCH.match(master) and pin == "D":
                found.append(("latch", index, inversions))
            elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                pending.append((netlist.net(index, "Y"), inversions + bool(INVERTER.match(master)), gated))
            elif gates.get(index) == pin:
                pending.append((netlist.net(index, "Y"), inversions, True))
    return found


def netlist_chains(netlist):
    """Each chain traced forward from its scan_in port, in the form of the description."""
    gates = scan_out_gates(netlist)
    clocks = {}
    chains = []
    for index in range(CHAIN_COUNT):
        port = "scan_in[%d]" % index
        if netlist.ports.get(port) != "input":
            raise NetlistError("no input port %s" % port)
        net = netlist.canonical(port)
        elements = []
        cells = 0
        polarity = 0
        visited = set()
        while True:
            found = successors(netlist, net, gates)
            if len(found) != 1:
                raise NetlistError("chain %d: %d successors of net %s after %d elements" % (index, len(found), net,
                                   len(elements)))
            kind, target, inversions = found[0]
            polarity ^= inversions % 2
            if kind == "end":
                if target != netlist.canonical("scan_out[%d]" % index):
                    raise NetlistError("chain %d ends at %s" % (index, target))
                break
            if target in visited:
                raise NetlistError("chain %d passes %s twice" % (index, netlist.instances[target][1]))
            visited.add(target)
            master, name = netlist.instances[target][:2]
            clock, clock_inversions = netlist_clock(netlist, target, clocks)
            upright = clock_inversions % 2 == 0
            if kind == "cell":
                edge = EDGES[int((SCAN_FLOP.match(master).group(1) == "H") != upright)]
                cells += 1
                elements.append((cells, ("cell", name, master, clock, edge, inversions, POLARITIES[polarity])))
                polarity ^= 1
                net = netlist.net(target, "QN")
            else:
                level = LEVELS[int((LATCH.match(master).group(1) == "H") == upright)]
                elements.append((cells + 0.5, ("latch", name, master, clock, level, inversions,
                                               POLARITIES[polarity])))
                net = netlist.net(target, "Q")
        chains.append({"index": index, "header": (port, "scan_out[%d]" % index, cells, inversions,
                                                  POLARITIES[polarity]), "elements": elements})
    return chains


def read_chains(path):
    """Chains of the description, and the lines that did not parse."""
    chains = []
    problems = []
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith("# Generated by"):
        problems.append("line 1 does not say that the file is generated")
    expected = None
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        try:
            if words[0] == "chain" and len(words) == 7 and words[6] in POLARITIES:
                if int(words[1]) != len(chains):
                    raise ValueError
                chains.append({"index": int(words[1]), "header": (words[2], words[3], int(words[4]), int(words[5]),
                               words[6]), "elements": [], "line": number})
                expected = 1
            elif words[0] == "cell" and len(words) == 8 and chains and words[5] in EDGES and words[7] in POLARITIES:
                position = int(words[1])
                if expected is not None and position != expected:
                    problems.append("line %d: cell %d where cell %d was due" % (number, position, expected))
                chains[-1]["elements"].append((position, ("cell", words[2], words[3], words[4], words[5],
                                                          int(words[6]), words[7])))
                expected = position + 1
            elif words[0] == "latch" and len(words) == 7 and chains and words[4] in LEVELS and words[6] in POLARITIES:
                chains[-1]["elements"].append(((expected or 1) - 0.5, ("latch", words[1], words[2], words[3],
                                                                      words[4], int(words[5]), words[6])))
            else:
                raise ValueError
        except ValueError:
            problems.append("line %d does not parse: %s" % (number, line[:100]))
            # The next cell line sets the count again, so one bad line is reported once.
            expected = None
    for chain in chains:
        cells = sum(1 for _, element in chain["elements"] if element[0] == "cell")
        if cells != chain["header"][2]:
            problems.append("line %d: chain %d gives %d cells and lists %d" % (chain["line"], chain["index"],
                            chain["header"][2], cells))
    return chains, problems


def element_text(element):
    if element is None:
        return "nothing"
    return "%s %s (%s, %s %s, %d inversions, %s)" % (element[0], element[1], element[2], element[3], element[4],
                                                    element[5], element[6])


# CHECKS
def check_pins(macro, libraries, netlist_ports):
    lef_pins = macro["pins"]
    signal = {name: (pin["direction"] or "none").lower() for name, pin in lef_pins.items()
              if pin["use"] not in ("POWER", "GROUND")}
    for corner, library in libraries.items():
        pins = library["pins"]
        missing = set(lef_pins) - set(pins)
        extra = set(pins) - set(lef_pins)
        wrong = [name for name, direction in signal.items() if name in pins and pins[name] != direction]
        if missing or extra or wrong:
            for text, names in (("missing from the Liberty", missing), ("not in the LEF", extra),
                                ("of another direction", wrong)):
                if names:
                    fail("pins %s: %d %s: %s" % (corner, len(names), text, listed(names)))
        else:
            passed("pins %s: the Liberty has the LEF's %d pins, signal directions equal" % (corner, len(pins)))
    missing = set(signal) - set(netlist_ports)
    extra = set(netlist_ports) - set(signal)
    wrong = [name for name, direction in signal.items() if name in netlist_ports and netlist_ports[name] != direction]
    for text, names in (("missing from the netlist", missing), ("not LEF signal pins", extra),
                        ("of another direction in the netlist", wrong)):
        if names:
            fail("pins netlist: %d %s: %s" % (len(names), text, listed(names)))
    if not (missing or extra or wrong):
        passed("pins netlist: the module has the LEF's %d signal pins, directions equal" % len(signal))


def find_notch(macro):
    width, height = macro["size"]
    nominal = ((1 - NOTCH_WIDTH) * width, (1 - NOTCH_HEIGHT) * height, width, height)
    outline = macro["obs"].get(OVERLAP)
    if not outline:
        fail("outline: no %s obstruction, so the LEF describes the whole box; nominal notch %s used below"
             % (OVERLAP, tuple(round(value, 3) for value in nominal)))
        return nominal
    # The notch corner is the outline's vertex nearest to the nominal one.
    xs = sorted({x for rect in outline for x in (rect[0], rect[2])}, key=lambda x: abs(x - nominal[0]))
    ys = sorted({y for rect in outline for y in (rect[1], rect[3])}, key=lambda y: abs(y - nominal[1]))
    notch = (xs[0], ys[0], width, height)
    box_area = width * height
    l_area = box_area - area(notch)
    outline_area = union_area(outline)
    inside = covered_in(l_pieces(width, height, notch), outline)
    off = max(abs(notch[0] - nominal[0]) / width, abs(notch[1] - nominal[1]) / height)
    if off > GRID_TOLERANCE:
        fail("outline: notch from x %.3f, y %.3f differs from the northeast %.1f W x %.1f H" % (notch[0], notch[1],
             NOTCH_WIDTH, NOTCH_HEIGHT))
    elif abs(outline_area - l_area) > 1e-6 * box_area or abs(inside - l_area) > 1e-6 * box_area:
        fail("outline: %s covers %.2f um2 and %.2f um2 of the L, which has %.2f um2" % (OVERLAP, outline_area, inside,
             l_area))
    else:
        passed("outline: %s gives the L, box %.3f x %.3f um less the notch from x %.3f, y %.3f (%.1f%% of the box)"
               % (OVERLAP, width, height, notch[0], notch[1], 100 * area(notch) / box_area))
    return notch


def check_obstructions(macro, notch):
    width, height = macro["size"]
    region = l_pieces(width, height, notch)
    l_area = sum(area(piece) for piece in region)
    for layer in SIGNAL_LAYERS:
        rects = macro["obs"].get(layer, [])
        uncovered = l_area - covered_in(region, rects)
        intruders = [rect for rect in rects if area(intersection(rect, notch)) > 0]
        if not rects:
            fail("obstructions %s: none" % layer)
        elif intruders:
            fail("obstructions %s: %d rectangles reach into the notch, first %s" % (layer, len(intruders),
                 " ".join("%.3f" % value for value in intruders[0])))
        elif uncovered > 1e-6 * l_area:
            fail("obstructions %s: %.3f um2 of the L is not covered" % (layer, uncovered))
        else:
            passed("obstructions %s: %d rectangles cover the L and leave the notch free" % (layer, len(rects)))


def check_supply_pins(macro, supply_layers):
    supplies = {name: pin for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    if not supplies:
        fail("supply pins: none in the LEF")
        return
    for name, pin in sorted(supplies.items()):
        layers = sorted({layer for layer, _ in pin["shapes"]})
        if not pin["shapes"]:
            fail("supply pins: %s has no shape" % name)
        elif set(layers) - set(supply_layers):
            fail("supply pins: %s has shapes on %s, outside %s" % (name, " ".join(layers), " ".join(supply_layers)))
        else:
            passed("supply pins: %s (%s), %d shapes on %s" % (name, pin["use"], len(pin["shapes"]), " ".join(layers)))


def pin_edges(rect, width, height, notch):
    edges = []
    if rect[0] <= EDGE_TOLERANCE:
        edges.append("west")
    if rect[1] <= EDGE_TOLERANCE:
        edges.append("south")
    if rect[2] >= width - EDGE_TOLERANCE:
        edges.append("east" if rect[3] <= notch[1] + EDGE_TOLERANCE else "notch east")
    if rect[3] >= height - EDGE_TOLERANCE:
        edges.append("north" if rect[2] <= notch[0] + EDGE_TOLERANCE else "notch north")
    return edges


def check_signal_pins(macro, notch):
    width, height = macro["size"]
    off_edge, on_notch, off_layer, empty = [], [], [], []
    sides = {}
    for name, pin in macro["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["shapes"]:
            empty.append(name)
        for layer, rect in pin["shapes"]:
            if layer not in SIGNAL_LAYERS:
                off_layer.append(name)
            edges = pin_edges(rect, width, height, notch)
            if area(intersection(rect, notch)) > 0 or any(edge.startswith("notch") for edge in edges):
                on_notch.append(name)
            elif not edges:
                off_edge.append(name)
            else:
                sides[edges[0]] = sides.get(edges[0], 0) + 1
    for text, names in (("have no shape", empty), ("lie on a notch edge or inside the notch", on_notch),
                        ("are on no edge of the box", off_edge), ("are outside %s to %s" % (SIGNAL_LAYERS[0],
                        SIGNAL_LAYERS[-1]), off_layer)):
        if names:
            fail("signal pins: %d %s: %s" % (len(set(names)), text, listed(set(names))))
    if not (empty or on_notch or off_edge or off_layer):
        passed("signal pins: all on box edges outside the notch (%s)"
               % ", ".join("%s %d" % (side, count) for side, count in sorted(sides.items())))


def check_chains(described, traced, netlist):
    described = {chain["index"]: chain for chain in described}
    for chain in traced:
        index = chain["index"]
        other = described.pop(index, None)
        if other is None:
            fail("chain %d: not in the description" % index)
            continue
        if other["header"] != chain["header"]:
            fail("chain %d: description gives %s, netlist %s" % (index, " ".join(map(str, other["header"])),
                 " ".join(map(str, chain["header"]))))

        # Elements are compared by position, so one wrong line gives one difference.
        netlist_elements = dict(chain["elements"])
        description_elements = {}
        for position, element in other["elements"]:
            if position in description_elements:
                fail("chain %d: position %g listed twice" % (index, position))
            description_elements[position] = element
        differences = []
        for position in sorted(set(netlist_elements) | set(description_elements)):
            first = description_elements.get(position)
            second = netlist_elements.get(position)
            if first != second:
                place = "at cell %d" % position if position == int(position) else "after cell %d" % position
                differences.append("%s the description has %s, the netlist %s"
                                   % (place, element_text(first), element_text(second)))
        for difference in differences[:4]:
            fail("chain %d: %s" % (index, difference))
        if len(differences) > 4:
            fail("chain %d: %d elements differ in all" % (index, len(differences)))
        if not differences and other["header"] == chain["header"]:
            header = chain["header"]
            clocks = collections.Counter(element[3] for _, element in chain["elements"] if element[0] == "cell")
            latches = [element[1] for _, element in chain["elements"] if element[0] == "latch"]
            passed("chain %d: %s to %s, %d cells (%s)%s, scan_out %s, equal to the netlist" % (
                index, header[0], header[1], header[2], ", ".join("%s %d" % item for item in sorted(clocks.items())),
                ", latch " + " ".join(latches) if latches else "", header[4]))
    for index in described:
        fail("chain %d: described, but the netlist has no such chain" % index)

    # RULES ON THE NETLIST
    lengths = [chain["header"][2] for chain in traced]
    chained = collections.Counter(element[1] for chain in traced for _, element in chain["elements"]
                                  if element[0] == "cell")
    scan_flops = {name for master, name, _ in netlist.instances if SCAN_FLOP.match(master)}
    twice = [name for name, count in chained.items() if count > 1]
    missing = scan_flops - set(chained)
    if twice or missing:
        for text, names in (("in more than one place", twice), ("in no chain", missing)):
            if names:
                fail("chains: %d scan flops %s: %s" % (len(names), text, listed(names)))
    else:
        passed("chains: the netlist's %d scan flops each once in %d chains of %d to %d cells"
               % (len(scan_flops), len(traced), min(lengths), max(lengths)))
    if max(lengths) - min(lengths) > 1:
        fail("chains: from %d to %d cells, more than one apart" % (min(lengths), max(lengths)))
    crossings = []
    for chain in traced:
        previous = None
        latch = None
        for _, element in chain["elements"]:
            if element[0] == "latch":
                latch = element
                continue
            if previous is not None and previous[3] != element[3]:
                # The latch must share the launching cells' clock and be open in
                # the phase after their edge, which gives the next cell half a
                # cycle of hold across the two trees.
                idle = "low" if previous[4] == "rise" else "high"
                if latch is None or latch[3] != previous[3] or latch[4] != idle:
                    fail("chain %d: %s (%s) to %s (%s) without a lockup latch in %s open while %s" % (
                        chain["index"], previous[1], previous[3], element[1], element[3], previous[3], idle))
                else:
                    crossings.append("chain %d from %s to %s through %s (%s, open while %s is %s)" % (
                        chain["index"], previous[3], element[3], latch[1], latch[2], latch[3], latch[4]))
            previous = element
            latch = None
    inverters = sum(element[5] for chain in traced for _, element in chain["elements"]) + \
        sum(chain["header"][3] for chain in traced)
    passed("chains: %d clock crossings, %s; %d inverters between cells and ports" % (
        len(crossings), "; ".join(crossings) or "none", inverters))


def check_sdc(views, constraints, design):
    for mode in MODES:
        handed = views / ("%s_%s.sdc" % (design, mode))
        committed = constraints / ("%s_%s.sdc" % (design, mode))
        shown = os.path.relpath(committed)
        if not committed.is_file():
            fail("sdc %s: no %s" % (mode, shown))
        elif handed.read_bytes() != committed.read_bytes():
            fail("sdc %s: %s differs from %s" % (mode, handed.name, shown))
        else:
            passed("sdc %s: %s equal to %s" % (mode, handed.name, shown))


def constraint_values(body, scale):
    values = []
    for name in ("rise_constraint", "fall_constraint"):
        index, table_values = table(body, name)
        values.append(max(table_values) * scale if table_values else None)
    return values


def check_capture_arcs(libraries, pin, clocks):
    rows = []
    for corner, library in libraries.items():
        scale = library["scale_ps"]
        found = []
        complete = True
        for clock in clocks:
            for check in ("setup", "hold"):
                arcs = [body for body in library["timings"].get(pin, [])
                        if attribute(body, "related_pin") == clock
                        and (attribute(body, "timing_type") or "").startswith(check + "_")]
                if not arcs:
                    fail("liberty %s: no %s arc from %s to %s" % (corner, check, pin, clock))
                    complete = False
                    continue
                for body in arcs:
                    rise, fall = constraint_values(body, scale)
                    if rise is None or fall is None:
                        fail("liberty %s: %s arc from %s to %s without rise and fall values" % (corner, check, pin,
                             clock))
                        complete = False
                        continue
                    found.append(attribute(body, "timing_type") + " " + clock)
                    rows.append((corner, clock, attribute(body, "timing_type"), rise, fall))
        if complete:
            passed("liberty %s: %s has %s" % (corner, pin, ", ".join(found)))
    print("%s constraints in the capture views, ps at the block's clock pins (worst table entry):" % pin)
    print("%-12s %-9s %-13s %10s %10s" % ("view", "clock", "arc", "rise", "fall"))
    for row in rows:
        print("%-12s %-9s %-13s %10.1f %10.1f" % row)


def print_clock_to_output(libraries, pin, clock, load):
    print("clock-to-output of %s from %s, ps (first load index and %.1f fF):" % (pin, clock, load))
    print("%-6s %10s %10s %10s %10s" % ("corner", "rise", "fall", "rise_load", "fall_load"))
    for corner, library in libraries.items():
        arcs = [body for body in library["timings"].get(pin, [])
                if attribute(body, "related_pin") == clock and attribute(body, "timing_type") in ("rising_edge", "falling_edge")]
        if not arcs:
            fail("liberty %s: no clock-to-output arc from %s to %s" % (corner, clock, pin))
            continue
        scale = library["scale_ps"] or 1.0
        figures = []
        for name in ("cell_rise", "cell_fall"):
            index, values = table(arcs[0], name)
            figures.append((values[0] * scale, interpolate(index, values, load) * scale) if values else (None, None))
        cells = [figures[0][0], figures[1][0], figures[0][1], figures[1][1]]
        print("%-6s %s" % (corner, " ".join("%10.1f" % value if value is not None else "%10s" % "-" for value in cells)))


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views against each other and the netlist.")
    parser.add_argument("--views", default="build/views", help="folder written by make views")
    parser.add_argument("--design", default="mvf_fitter")
    parser.add_argument("--constraints", default=str(Path(__file__).resolve().parent.parent / "constraints"),
                        help="folder of the committed SDC files")
    parser.add_argument("--pin", default="out_data[0]", help="output whose clock-to-output is printed")
    parser.add_argument("--clock", default="clk_core")
    parser.add_argument("--load", type=float, default=5.0, help="load for the printed figure, fF")
    parser.add_argument("--supply-layers", nargs="+", default=SUPPLY_LAYERS)
    args = parser.parse_args()

    views = Path(args.views)
    files = {"lef": views / ("%s.lef" % args.design), "netlist": views / ("%s.v" % args.design),
             "chains": views / ("%s_scan_chains.txt" % args.design)}
    for mode in MODES:
        files["sdc " + mode] = views / ("%s_%s.sdc" % (args.design, mode))
    for corner in CORNERS:
        files[corner] = views / ("%s_%s.lib" % (args.design, corner))
        files["capture " + corner] = views / ("%s_capture_%s.lib" % (args.design, corner))
    missing = [str(path) for path in files.values() if not path.is_file()]
    if missing:
        print("check_views: FAIL: missing %s" % " ".join(missing))
        sys.exit(1)

    macro = read_lef(files["lef"], args.design)
    if macro is None or macro["size"] is None:
        print("check_views: FAIL: no macro %s with a SIZE in %s" % (args.design, files["lef"]))
        sys.exit(1)
    libraries = {}
    capture_libraries = {}
    for view in CORNERS + ["capture " + corner for corner in CORNERS]:
        try:
            library = read_liberty(files[view], args.design)
        except (IndexError, ValueError) as error:
            fail("liberty %s: %s does not parse (%s)" % (view, files[view], error))
            continue
        if library is None or library["cell"] is None:
            fail("liberty %s: no cell %s in %s" % (view, args.design, files[view]))
        elif library["scale_ps"] is None:
            fail("liberty %s: unknown time unit %s" % (view, library["time_unit"]))
        elif view.startswith("capture"):
            capture_libraries[view] = library
        else:
            libraries[view] = library
    try:
        netlist = Netlist(files["netlist"], args.design)
    except NetlistError as error:
        print("check_views: FAIL: netlist %s: %s" % (files["netlist"], error))
        sys.exit(1)
    print("views %s: %s, box %.3f x %.3f um, %d pins, %d netlist cells" % (
        views, args.design, macro["size"][0], macro["size"][1], len(macro["pins"]), len(netlist.instances)))

    check_pins(macro, dict(libraries, **capture_libraries), netlist.ports)
    notch = find_notch(macro)
    check_obstructions(macro, notch)
    check_supply_pins(macro, args.supply_layers)
    check_signal_pins(macro, notch)
    print_clock_to_output(libraries, args.pin, args.clock, args.load)

    # CAPTURE MODE
    check_sdc(views, Path(args.constraints), args.design)
    check_capture_arcs(capture_libraries, TIMED_INPUT, CAPTURE_CLOCKS)

    # Each chain is traced in the netlist on its own and compared with the description.
    described, problems = read_chains(files["chains"])
    for problem in problems:
        fail("chain description: %s" % problem)
    try:
        traced = netlist_chains(netlist)
    except NetlistError as error:
        fail("chains: the netlist trace stopped: %s" % error)
    else:
        check_chains(described, traced, netlist)

    if failures:
        print("check_views: FAIL, %d problems" % len(failures))
        sys.exit(1)
    print("check_views: PASS")


if __name__ == "__main__":
    main()
