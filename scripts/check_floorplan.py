#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys

import odb

# RULES
ASPECT = 1.5
NOTCH_WIDTH = 0.6
NOTCH_HEIGHT = 0.5
GRID_TOLERANCE = 0.01             # of the box, for rounding to rows and sites
UTILIZATION_MAX = 0.55            # over the L, at any stage
UTILIZATION_ROUTED = (0.45, 0.55)
BOX_TO_L_RATIO = (0.66, 0.74)
MIN_CHANNEL = 15.0
DENSITY_LIMIT = 0.60
DENSITY_BIN = 10.8
DENSITY_MIN_ROWS = 0.5            # bins with less row area than this share are not judged
CHAIN_COUNT = 12
TRACK_MASTER = "fakeram7_256x34"
WEIGHT_MASTER = "fakeram7_256x32"
SIGNAL_LAYERS = ["M%d" % n for n in range(1, 8)]
SUPPLY_LAYERS = ["M8", "M9"]
KEEPOUT_LAYERS = ["M%d" % n for n in range(1, 10)]
FILL_PATTERN = re.compile(r"^(FILLER|DECAP)")

PIN_EDGES = [
    (re.compile(r"^(clk_rx|rst_rx_n|rx_valid|rx_data\[\d+\])$"), "west"),
    (re.compile(r"^(out_valid|out_ready|out_data\[\d+\])$"), "south-east"),
    (re.compile(r"^(clk_core|rst_core_n|test_mode|scan_en|scan_in\[\d+\]|scan_out\[\d+\])$"), "north"),
]

failures = []


def fail(message):
    failures.append(message)
    print("FAIL  " + message)


def note(message):
    print("      " + message)


def passed(message):
    print("ok    " + message)


# GEOMETRY
class Box:
    def __init__(self, x0, y0, x1, y1):
        self.x0, self.y0, self.x1, self.y1 = x0, y0, x1, y1

    def area(self):
        return max(0.0, self.x1 - self.x0) * max(0.0, self.y1 - self.y0)

    def overlap(self, other):
        return Box(max(self.x0, other.x0), max(self.y0, other.y0), min(self.x1, other.x1), min(self.y1, other.y1))

    def intersects(self, other):
        return self.overlap(other).area() > 0.0

    def covers(self, other):
        return self.x0 <= other.x0 and self.y0 <= other.y0 and self.x1 >= other.x1 and self.y1 >= other.y1

    def __repr__(self):
        return "(%.3f %.3f %.3f %.3f)" % (self.x0, self.y0, self.x1, self.y1)


class Layout:
    def __init__(self, block):
        self.block = block
        self.dbu = block.getDbUnitsPerMicron()

    def um(self, value):
        return value / self.dbu

    def box(self, rect):
        return Box(self.um(rect.xMin()), self.um(rect.yMin()), self.um(rect.xMax()), self.um(rect.yMax()))


# OUTLINE
def check_outline(layout, plan):
    die = layout.box(layout.block.getDieArea())
    core = layout.box(layout.block.getCoreArea())
    width, height = die.x1 - die.x0, die.y1 - die.y0
    if abs(width / height - ASPECT) > GRID_TOLERANCE * ASPECT:
        fail("outline: box %.3f x %.3f um, aspect %.3f instead of %.1f" % (width, height, width / height, ASPECT))
    else:
        passed("outline: box %.3f x %.3f um, aspect %.3f" % (width, height, width / height))

    notch = Box(*plan["notch"])
    expected = Box(die.x1 - NOTCH_WIDTH * width, die.y1 - NOTCH_HEIGHT * height, die.x1, die.y1)
    worst = max(abs(notch.x0 - expected.x0) / width, abs(notch.y0 - expected.y0) / height)
    if notch.x1 != die.x1 or notch.y1 != die.y1 or worst > GRID_TOLERANCE:
        fail("outline: notch %s differs from the northeast %.1f W x %.1f H %s" % (notch, NOTCH_WIDTH, NOTCH_HEIGHT, expected))
    else:
        passed("outline: notch %s is %.1f%% of the box" % (notch, 100 * notch.area() / die.area()))
    core_notch = Box(core.x0, core.y0, core.x1, core.y1).overlap(Box(*plan["core_notch"]))
    l_core = core.area() - core_notch.area()
    return die, core, notch, l_core


def check_utilization(layout, core, l_core, stage):
    cells = 0.0
    macros = 0.0
    for inst in layout.block.getInsts():
        master = inst.getMaster()
        area = layout.um(master.getWidth()) * layout.um(master.getHeight())
        if master.isBlock():
            macros += area
        elif not FILL_PATTERN.match(master.getName()):
            cells += area
    over_l = (cells + macros) / l_core
    over_box = (cells + macros) / core.area()
    note("utilization: cells and taps %.0f um2, macros %.0f um2, L core %.0f um2, core box %.0f um2"
         % (cells, macros, l_core, core.area()))
    message = "utilization: %.1f%% over the L, %.1f%% over the core box as signoff reports it (ratio %.3f)" % (
        100 * over_l, 100 * over_box, over_box / over_l)
    low, high = UTILIZATION_ROUTED if stage == "routed" else (0.0, UTILIZATION_MAX)
    if not low <= over_l <= high:
        fail("%s, allowed %.0f%% to %.0f%% at this stage" % (message, 100 * low, 100 * high))
    elif not BOX_TO_L_RATIO[0] <= over_box / over_l <= BOX_TO_L_RATIO[1]:
        fail("%s, box to L ratio outside %s" % (message, BOX_TO_L_RATIO))
    else:
        passed(message)


# NOTCH
def wire_boxes(layout, wire):
    boxes = []
    path_itr = odb.dbWirePathItr()
    path_itr.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while path_itr.getNextPath(path):
        while path_itr.getNextShape(shape):
            rect = shape.shape
            layer = shape.layer
            boxes.append((layer.getName() if layer else "?", Box(layout.um(rect.xMin()), layout.um(rect.yMin()),
                                                                  layout.um(rect.xMax()), layout.um(rect.yMax()))))
    return boxes


def check_notch(layout, notch):
    block = layout.block
    intruders = []
    for inst in block.getInsts():
        if layout.box(inst.getBBox()).intersects(notch):
            intruders.append("instance " + inst.getName())
    for row in block.getRows():
        if layout.box(row.getBBox()).intersects(notch):
            intruders.append("row " + row.getName())
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for pin_box in bpin.getBoxes():
                if layout.box(pin_box).intersects(notch):
                    intruders.append("pin " + bterm.getName())
    supply_shapes = 0
    signal_shapes = 0
    for net in block.getNets():
        for swire in net.getSWires():
            for sbox in swire.getWires():
                supply_shapes += 1
                if layout.box(sbox).intersects(notch):
                    kind = "via" if sbox.isVia() else (sbox.getTechLayer().getName() if sbox.getTechLayer() else "?")
                    intruders.append("special wire %s %s %s" % (net.getName(), kind, layout.box(sbox)))
        wire = net.getWire()
        if wire is not None:
            for layer, box in wire_boxes(layout, wire):
                signal_shapes += 1
                if box.intersects(notch):
                    intruders.append("wire %s %s %s" % (net.getName(), layer, box))
    if intruders:
        fail("notch: %d objects inside, first %s" % (len(intruders), "; ".join(intruders[:5])))
    else:
        passed("notch: no instance, row, pin, wire, via or power shape inside (%d special shapes read)" % supply_shapes)

    hard = [layout.box(b.getBBox()) for b in block.getBlockages() if not b.isSoft()]
    if not any(box.covers(notch) for box in hard):
        fail("notch: no hard placement blockage covers it")
    covered = set()
    for obstruction in block.getObstructions():
        if layout.box(obstruction.getBBox()).covers(notch):
            covered.add(obstruction.getBBox().getTechLayer().getName())
    missing = [layer for layer in KEEPOUT_LAYERS if layer not in covered]
    if missing:
        fail("notch: no routing obstruction on %s" % " ".join(missing))
    elif any(box.covers(notch) for box in hard):
        passed("notch: hard placement blockage and obstructions on M1 to M9")


# PINS
def pin_side(box, die, notch):
    sides = []
    if box.x0 <= die.x0:
        sides.append("west")
    if box.y0 <= die.y0:
        sides.append("south")
    if box.x1 >= die.x1:
        sides.append("east")
    if box.y1 >= die.y1:
        sides.append("north")
    if box.x1 >= notch.x0 and box.x0 <= notch.x0 and box.y1 > notch.y0:
        sides.append("notch west edge")
    if box.y1 >= notch.y0 and box.y0 <= notch.y0 and box.x1 > notch.x0:
        sides.append("notch south edge")
    return sides


def check_pins(layout, die, notch):
    wrong = []
    counts = {}
    north_pins = []
    for bterm in layout.block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        rule = next((edge for pattern, edge in PIN_EDGES if pattern.match(name)), None)
        if rule is None:
            wrong.append("%s has no edge rule" % name)
            continue
        boxes = [(bpin, layout.box(pin_box), pin_box.getTechLayer().getName())
                 for bpin in bterm.getBPins() for pin_box in bpin.getBoxes()]
        if not boxes:
            wrong.append("%s is not placed" % name)
            continue
        for _, box, layer in boxes:
            sides = pin_side(box, die, notch)
            if layer not in SIGNAL_LAYERS:
                wrong.append("%s on %s" % (name, layer))
            if rule == "west":
                good = sides == ["west"]
            elif rule == "south-east":
                good = sides == ["south"] and box.x0 >= (die.x0 + die.x1) / 2
            else:
                good = sides == ["north"] and box.x1 <= notch.x0
                north_pins.append((box.x0, name))
            if not good:
                wrong.append("%s at %s on %s, wants %s" % (name, box, "/".join(sides) or "no edge", rule))
        counts[rule] = counts.get(rule, 0) + 1
    if north_pins and max(north_pins)[1] != "clk_core":
        wrong.append("clk_core is not the east end of the north edge (%s is)" % max(north_pins)[1])
    if wrong:
        fail("pins: %d misplaced, first %s" % (len(wrong), "; ".join(wrong[:5])))
    else:
        passed("pins: %s, clk_core at the east end of the north edge"
               % ", ".join("%d %s" % (count, edge) for edge, count in sorted(counts.items())))


# MACROS
def pin_edge(layout, inst):
    box = layout.box(inst.getBBox())
    sides = set()
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        found, x, y = iterm.getAvgXY()
        if not found:
            continue
        x, y = layout.um(x), layout.um(y)
        distances = {"west": x - box.x0, "east": box.x1 - x, "south": y - box.y0, "north": box.y1 - y}
        sides.add(min(distances, key=distances.get))
    return sides


def pins_off_tracks(layout, inst):
    # Edge pins on M4 are reached along their track only when the pin centre lies on one.
    layer = layout.block.getDataBase().getTech().findLayer("M4")
    grid = layout.block.findTrackGrid(layer)
    tracks = set(grid.getGridY()) if grid else set()
    off = []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        found, x, y = iterm.getAvgXY()
        if found and y not in tracks:
            off.append(iterm.getMTerm().getName())
    return off


def channel_box(box, side, depth):
    if side == "west":
        return Box(box.x0 - depth, box.y0, box.x0, box.y1)
    if side == "east":
        return Box(box.x1, box.y0, box.x1 + depth, box.y1)
    if side == "south":
        return Box(box.x0, box.y0 - depth, box.x1, box.y0)
    return Box(box.x0, box.y1, box.x1, box.y1 + depth)


def inside_l(box, core, core_notch):
    return core.covers(box) and not box.intersects(core_notch)


def check_macros(layout, die, core, notch, core_notch):
    macros = [inst for inst in layout.block.getInsts() if inst.getMaster().isBlock()]
    found = {TRACK_MASTER: [], WEIGHT_MASTER: []}
    wrong = []
    site = layout.block.getRows()[0].getSite()
    site_width, row_height = layout.um(site.getWidth()), layout.um(site.getHeight())
    for inst in macros:
        master = inst.getMaster().getName()
        if master not in found:
            wrong.append("%s is an unexpected %s" % (inst.getName(), master))
            continue
        box = layout.box(inst.getBBox())
        sides = pin_edge(layout, inst)
        found[master].append((inst, box, inst.getOrient(), sides))
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            wrong.append("%s is %s, not fixed" % (inst.getName(), inst.getPlacementStatus()))
        x_steps = (box.x0 - core.x0) / site_width
        y_steps = (box.y0 - core.y0) / row_height
        if abs(x_steps - round(x_steps)) > 1e-3 or abs(y_steps - round(y_steps)) > 1e-3:
            wrong.append("%s at %s is off the site and row grid" % (inst.getName(), box))
        if len(sides) != 1:
            wrong.append("%s has pins on %s" % (inst.getName(), sides or "no edge"))
            continue
        off_tracks = pins_off_tracks(layout, inst)
        if off_tracks:
            wrong.append("%s has %d pins off the M4 tracks, first %s" % (inst.getName(), len(off_tracks), off_tracks[0]))
        side = next(iter(sides))
        channel = channel_box(box, side, MIN_CHANNEL)
        if not inside_l(channel, core, core_notch):
            wrong.append("%s: channel %s in front of its %s pin edge leaves the L core" % (inst.getName(), channel, side))
        for other in macros:
            if other is not inst and layout.box(other.getBBox()).intersects(channel):
                wrong.append("%s: %s stands in its channel" % (inst.getName(), other.getName()))
        if not inside_l(box, core, core_notch) or box.intersects(notch):
            wrong.append("%s at %s is outside the L core" % (inst.getName(), box))

    if len(found[TRACK_MASTER]) != 2 or len(found[WEIGHT_MASTER]) != 6:
        wrong.append("found %d %s and %d %s, expected 2 and 6"
                     % (len(found[TRACK_MASTER]), TRACK_MASTER, len(found[WEIGHT_MASTER]), WEIGHT_MASTER))

    # Weight store: facing pairs along the south edge in the southwest quadrant.
    middle_x, middle_y = (die.x0 + die.x1) / 2, (die.y0 + die.y1) / 2
    weights = sorted(found[WEIGHT_MASTER], key=lambda item: item[1].x0)
    gaps = []
    for left, right in zip(weights[0::2], weights[1::2]):
        facing = left[3] == {"east"} and right[3] == {"west"}
        aligned = abs(left[1].y0 - right[1].y0) < 1e-3
        if not facing or not aligned:
            wrong.append("%s and %s are not a mirrored pair facing one channel" % (left[0].getName(), right[0].getName()))
        gaps.append(right[1].x0 - left[1].x1)
    # Rows and M4 tracks meet again every 8 rows, so a macro with its pins on the tracks
    # may stand up to 8 rows above the core edge.
    for inst, box, _, _ in weights:
        if box.x1 > middle_x or box.y1 > middle_y or abs(box.y0 - core.y0) > 8 * row_height + 1e-3:
            wrong.append("%s at %s is not on the south edge of the southwest quadrant" % (inst.getName(), box))

    # Track store: a mirrored pair on the west side above the weight store.
    tracks = sorted(found[TRACK_MASTER], key=lambda item: item[1].y0)
    if len(tracks) == 2:
        (low, low_box, low_orient, low_sides), (high, high_box, high_orient, high_sides) = tracks
        stacked = abs(low_box.x0 - high_box.x0) < 1e-3 and low_sides == high_sides and low_orient != high_orient
        beside = low_sides | high_sides == {"east", "west"} and abs(low_box.y0 - high_box.y0) < 1e-3
        if not stacked and not beside:
            wrong.append("%s and %s are not a mirrored pair" % (low.getName(), high.getName()))
        weight_top = max((box.y1 for _, box, _, _ in weights), default=core.y0)
        if low_box.y0 < weight_top or high_box.x1 > middle_x:
            wrong.append("track store is not on the west side above the weight store")

    if wrong:
        fail("macros: %d problems, first %s" % (len(wrong), "; ".join(wrong[:5])))
    else:
        passed("macros: 2 %s and 6 %s placed, mirrored and fixed, weight channels %s um"
               % (TRACK_MASTER, WEIGHT_MASTER, " ".join("%.2f" % gap for gap in gaps)))
    for master in found:
        for inst, box, orient, sides in sorted(found[master], key=lambda item: item[0].getName()):
            note("%-40s %s %s pins %s" % (inst.getName(), box, orient, "/".join(sorted(sides))))


# LAYERS
def check_layers(layout, settings, stage):
    wrong = []
    for name, expected in (("MIN_ROUTING_LAYER", None), ("MAX_ROUTING_LAYER", SIGNAL_LAYERS[-1])):
        value = settings.get(name)
        if not value:
            wrong.append("setting %s is missing" % name)
        elif value not in SIGNAL_LAYERS:
            wrong.append("%s = %s is not a signal layer" % (name, value))
        elif expected and value != expected:
            wrong.append("%s = %s, signals must reach %s and stop there" % (name, value, expected))
    supply_layers = {}
    for net in layout.block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            layers = set()
            for swire in net.getSWires():
                for sbox in swire.getWires():
                    if not sbox.isVia() and sbox.getTechLayer():
                        layers.add(sbox.getTechLayer().getName())
            supply_layers[net.getName()] = layers
            pin_layers = {pin_box.getTechLayer().getName() for bterm in net.getBTerms()
                          for bpin in bterm.getBPins() for pin_box in bpin.getBoxes()}
            if stage != "floorplan" or layers:
                for layer in SUPPLY_LAYERS:
                    if layer not in layers:
                        wrong.append("%s has no straps on %s" % (net.getName(), layer))
                if not pin_layers or not pin_layers <= set(SUPPLY_LAYERS):
                    wrong.append("%s pins on %s, expected %s" % (net.getName(), sorted(pin_layers) or "nothing", SUPPLY_LAYERS))
        elif stage == "routed":
            wire = net.getWire()
            if wire is not None:
                for layer, _ in wire_boxes(layout, wire):
                    if layer not in SIGNAL_LAYERS:
                        wrong.append("signal %s routed on %s" % (net.getName(), layer))
                        break
    if not supply_layers:
        wrong.append("no supply nets")
    if wrong:
        fail("layers: %d problems, first %s" % (len(wrong), "; ".join(wrong[:5])))
    else:
        passed("layers: signals %s to %s, supply straps %s"
               % (settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"],
                  ", ".join("%s on %s" % (net, " ".join(sorted(layers))) for net, layers in sorted(supply_layers.items()))))


# DENSITY
def check_density(layout, core):
    columns = int((core.x1 - core.x0) // DENSITY_BIN) + 1
    rows = int((core.y1 - core.y0) // DENSITY_BIN) + 1
    free = [[0.0] * columns for _ in range(rows)]
    used = [[0.0] * columns for _ in range(rows)]

    def spread(box, grid):
        first_col = max(0, int((box.x0 - core.x0) // DENSITY_BIN))
        last_col = min(columns - 1, int((box.x1 - core.x0) // DENSITY_BIN))
        first_row = max(0, int((box.y0 - core.y0) // DENSITY_BIN))
        last_row = min(rows - 1, int((box.y1 - core.y0) // DENSITY_BIN))
        for row in range(first_row, last_row + 1):
            for col in range(first_col, last_col + 1):
                bin_box = Box(core.x0 + col * DENSITY_BIN, core.y0 + row * DENSITY_BIN,
                              core.x0 + (col + 1) * DENSITY_BIN, core.y0 + (row + 1) * DENSITY_BIN)
                grid[row][col] += box.overlap(bin_box).area()

    for row in layout.block.getRows():
        spread(layout.box(row.getBBox()), free)
    placed = 0
    unplaced = 0
    cell_area = 0.0
    for inst in layout.block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or FILL_PATTERN.match(master.getName()):
            continue
        if inst.getPlacementStatus() in ("NONE", "UNPLACED"):
            unplaced += 1
            continue
        placed += 1
        box = layout.box(inst.getBBox())
        cell_area += box.area()
        spread(box, used)
    inside = sum(sum(row) for row in used)
    if unplaced or placed == 0 or inside < 0.95 * cell_area:
        fail("density: %d standard cells unplaced, %.0f of %.0f um2 of placed cells in the core"
             % (unplaced, inside, cell_area))
        return

    judged = []
    lines = []
    for row in reversed(range(rows)):
        text = ""
        for col in range(columns):
            if free[row][col] < DENSITY_MIN_ROWS * DENSITY_BIN * DENSITY_BIN:
                text += " ." if free[row][col] == 0 else " -"
                continue
            density = used[row][col] / free[row][col]
            judged.append((density, col, row))
            text += " %d" % min(9, int(10 * density))
        lines.append(text)
    worst = max(judged)
    over = [item for item in judged if item[0] > DENSITY_LIMIT]
    note("density map, tenths of the row area in %.1f um bins, north up (. no rows, - under half rows):" % DENSITY_BIN)
    for text in lines:
        note(text)
    values = sorted(item[0] for item in judged)
    note("density: %d bins judged, median %.2f, 95th percentile %.2f, maximum %.2f at x %.1f y %.1f"
         % (len(judged), values[len(values) // 2], values[int(0.95 * (len(values) - 1))], worst[0],
            core.x0 + worst[1] * DENSITY_BIN, core.y0 + worst[2] * DENSITY_BIN))
    if over:
        fail("density: %d of %d bins above %.0f%%, worst %.2f" % (len(over), len(judged), 100 * DENSITY_LIMIT, worst[0]))
    else:
        passed("density: every bin at or below %.0f%% (worst %.2f)" % (100 * DENSITY_LIMIT, worst[0]))


# UNITS
def report_units(layout):
    units = {}
    for inst in layout.block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getName().startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        name = inst.getName().replace("\\", "")
        unit = name.split(".")[0] if "." in name else "(top)"
        box = layout.box(inst.getBBox())
        area = box.area()
        total = units.setdefault(unit, [0.0, 0.0, 0.0, 0])
        total[0] += area
        total[1] += area * (box.x0 + box.x1) / 2
        total[2] += area * (box.y0 + box.y1) / 2
        total[3] += 1
    note("units by first level of hierarchy: cells, area and centroid")
    for unit, (area, x_sum, y_sum, count) in sorted(units.items(), key=lambda item: item[0]):
        note("  %-28s %6d cells %8.0f um2 at x %6.1f y %6.1f" % (unit, count, area, x_sum / area, y_sum / area))


# SCAN CHAINS
def signal_inputs(master):
    return [mterm for mterm in master.getMTerms() if mterm.getIoType() == "INPUT" and mterm.getSigType() == "SIGNAL"]


def reaches_port(net, end_name, depth=6):
    # The last flop may reach scan_out through the gate that forces it low in mission mode,
    # then the port buffer and any buffers that repair put in front of it.
    if any(bterm.getName() == end_name for bterm in net.getBTerms()):
        return True
    if depth == 0:
        return False
    for iterm in net.getITerms():
        if iterm.isInputSignal() and iterm.getMTerm().getName() != "SI":
            for out in iterm.getInst().getITerms():
                if out.isOutputSignal() and out.getNet() and reaches_port(out.getNet(), end_name, depth - 1):
                    return True
    return False


def follow_scan(net, end_name):
    # Walk through buffers, inverters and lockup latches (D to Q) to the next SI pin or the scan_out port.
    # Hold repair puts up to nine buffers on a hop into the late-clocked sum registers.
    frontier = [net]
    seen = set()
    found = []
    for _ in range(16):
        following = []
        if not frontier:
            break
        for current in frontier:
            if current.getId() in seen:
                continue
            seen.add(current.getId())
            if any(bterm.getName() == end_name for bterm in current.getBTerms()):
                found.append(("end", None))
            for iterm in current.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                pin = iterm.getMTerm().getName()
                inputs = signal_inputs(inst.getMaster())
                if pin == "SI":
                    found.append(("flop", inst))
                elif len(inputs) == 1 or (inst.getMaster().getName().startswith("DLL") and pin == "D"):
                    following += [out.getNet() for out in inst.getITerms() if out.isOutputSignal() and out.getNet()]
        frontier = following
    if not found and reaches_port(net, end_name):
        found.append(("end", None))
    return found


def check_chains(layout):
    block = layout.block
    lengths = []
    wrong = []
    for index in range(CHAIN_COUNT):
        start = block.findBTerm("scan_in[%d]" % index)
        end_name = "scan_out[%d]" % index
        if start is None or block.findBTerm(end_name) is None:
            wrong.append("chain %d has no scan_in or scan_out port" % index)
            continue
        net = start.getNet()
        flops = 0
        while True:
            found = follow_scan(net, end_name)
            if found == [("end", None)]:
                lengths.append(flops)
                break
            if len(found) != 1 or found[0][0] != "flop" or flops > 100000:
                wrong.append("chain %d has %d successors after %d flops, at net %s" % (index, len(found), flops, net.getName()))
                break
            flops += 1
            outputs = [iterm for iterm in found[0][1].getITerms() if iterm.isOutputSignal() and iterm.getNet()]
            if len(outputs) != 1:
                wrong.append("chain %d stops at %s" % (index, found[0][1].getName()))
                break
            net = outputs[0].getNet()
    if lengths and max(lengths) - min(lengths) > 1:
        wrong.append("chain lengths %s differ by more than one flop" % lengths)
    if wrong:
        fail("scan: %d problems, first %s" % (len(wrong), "; ".join(wrong[:3])))
    else:
        passed("scan: %d chains of %d to %d flops" % (len(lengths), min(lengths), max(lengths)))


# MAIN
SETTINGS = ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER")


def read_settings(pairs, flow_config, work_home):
    settings = {name: os.environ.get(name, "") for name in SETTINGS}
    if flow_config:
        # Ask the flow itself, so that the platform defaults and every include are applied.
        command = ["make", "-s", "-C", os.path.join(os.environ["FLOW_HOME"]), "DESIGN_CONFIG=" + os.path.abspath(flow_config)]
        if work_home:
            command.append("WORK_HOME=" + os.path.abspath(work_home))
        command += ["print-" + name for name in SETTINGS]
        output = subprocess.run(command, capture_output=True, text=True, check=True).stdout
        for line in output.splitlines():
            name, _, value = line.partition(":")
            if name in SETTINGS:
                settings[name] = value.strip()
    for pair in pairs:
        name, _, value = pair.partition("=")
        settings[name] = value
    return settings


def main():
    parser = argparse.ArgumentParser(description="Hold a layout and the flow settings to the floorplan rules.")
    results = os.environ.get("RESULTS_DIR", "")
    plan_dir = os.environ.get("FLOORPLAN_PLAN_DIR", "")
    parser.add_argument("--odb", default=os.environ.get("CHECK_FLOORPLAN_ODB", os.path.join(results, "3_place.odb")))
    parser.add_argument("--def", dest="def_file", help="DEF in place of --odb, with --lef for every library")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--plan", default=os.environ.get("CHECK_FLOORPLAN_PLAN", os.path.join(plan_dir, "floorplan.json")),
                        help="floorplan.json of the generator")
    parser.add_argument("--stage", choices=["floorplan", "placed", "routed"],
                        default=os.environ.get("CHECK_FLOORPLAN_STAGE", "placed"))
    parser.add_argument("--chains", action="store_true", default=os.environ.get("CHECK_FLOORPLAN_CHAINS") == "1",
                        help="trace the 12 scan chains")
    parser.add_argument("--flow-config", help="the flow's config.mk, read through make for the routing layers")
    parser.add_argument("--work-home", help="WORK_HOME for --flow-config")
    parser.add_argument("--setting", action="append", default=[], help="NAME=VALUE, overrides the flow and the environment")
    args = parser.parse_args()

    try:
        with open(args.plan) as plan_file:
            plan = json.load(plan_file)
        db = odb.dbDatabase.create()
        if args.def_file:
            for lef in args.lef:
                odb.read_lef(db, lef)
            odb.read_def(db.getTech(), args.def_file)
        else:
            db = odb.read_db(db, args.odb)
        block = db.getChip().getBlock()
    except Exception as error:
        print("FAIL  cannot read the layout or the plan: %s" % error)
        return 1
    layout = Layout(block)
    print("check_floorplan: %s, stage %s" % (args.def_file or args.odb, args.stage))

    try:
        die, core, notch, l_core = check_outline(layout, plan)
    except Exception as error:
        print("FAIL  outline could not be read: %s" % error)
        return 1
    core_notch = Box(*plan["core_notch"])
    steps = [
        lambda: check_utilization(layout, core, l_core, args.stage),
        lambda: check_notch(layout, notch),
        lambda: check_pins(layout, die, notch),
        lambda: check_macros(layout, die, core, notch, core_notch),
        lambda: check_layers(layout, read_settings(args.setting, args.flow_config, args.work_home), args.stage),
    ]
    # The 60% rule holds before the clock tree and repair, so density is judged on the placed database only.
    if args.stage == "placed":
        steps.append(lambda: check_density(layout, core))
    if args.stage != "floorplan":
        steps.append(lambda: report_units(layout))
    if args.chains:
        steps.append(lambda: check_chains(layout))
    else:
        note("scan: chains not traced at this stage")
    for step in steps:
        try:
            step()
        except Exception as error:
            fail("check could not run: %s: %s" % (type(error).__name__, error))

    print("check_floorplan: %s" % ("FAIL, %d problems" % len(failures) if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
