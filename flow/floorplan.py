#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import sys

# OUTLINE RULES
ASPECT = 1.5                  # box width over height
NOTCH_WIDTH = 0.6             # of the box width, northeast
NOTCH_HEIGHT = 0.5            # of the box height
UTILIZATION = 0.50            # over the L core
GROWTH = 1.26                 # scan, taps, clock tree and repair over the synthesized area
FIRST_ESTIMATE_UM2 = 10000.0  # standard cells, used until a netlist exists

# GRIDS
ROW = 0.270
SITE = 0.054
MARGIN = 1.080                # core inset from every edge of the L, 4 rows and 20 sites

# MACROS
MIN_CHANNEL = 15.0
MIN_TAP_ROW = 14.0            # a shorter row beside a macro gets no tap
TAP_ROW_MARGIN = 1.0
TRACK_MASTER = "fakeram7_256x34"
WEIGHT_MASTER = "fakeram7_256x32"
WEIGHT_PAIRS = 3

# PINS
M4_PITCH = 0.048
M5_PITCH = 0.048
TRACK_OFFSET = 0.012          # first M4 and M5 track
PIN_PITCH_TRACKS = 20         # 0.96 um between neighbouring pins


def snap(value, grid, offset=0.0, mode="nearest"):
    steps = (value - offset) / grid
    if mode == "up":
        steps = math.ceil(steps - 1e-9)
    elif mode == "down":
        steps = math.floor(steps + 1e-9)
    else:
        steps = round(steps)
    return round(offset + steps * grid, 3)


# LEF AND NETLIST
def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        size = None
        cell_class = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, size, cell_class = words[1], None, None
                elif macro and words[0] == "CLASS":
                    cell_class = words[1].rstrip(";")
                elif macro and words[0] == "SIZE":
                    size = (float(words[1]), float(words[3]))
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    if size:
                        sizes[macro] = (size[0], size[1], cell_class)
                    macro = None
    return sizes


def read_pin_phases(paths):
    # Centre of each M4 signal pin above the macro origin, modulo the M4 track pitch.
    phases = {}
    macro = pin = layer = None
    signal = False
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin, signal, layer = words[1], True, None
                elif words[0] == "USE" and pin:
                    signal = words[1] == "SIGNAL"
                elif words[0] == "LAYER" and pin:
                    layer = words[1]
                elif words[0] == "RECT" and pin and signal and layer == "M4":
                    centre = (float(words[2]) + float(words[4])) / 2
                    phases.setdefault(macro, set()).add(round(centre % M4_PITCH, 4))
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return phases


def read_netlist(path):
    modules = {}
    current = None
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            stripped = line.strip()
            if stripped.startswith("module "):
                current = stripped.split()[1].split("(")[0]
                modules[current] = []
            elif stripped.startswith("endmodule"):
                current = None
            elif current:
                match = instance.match(line)
                if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign", "reg"):
                    modules[current].append((match.group(1), match.group(2).lstrip("\\")))
    return modules


def count_cells(modules, top, sizes):
    cell_area = 0.0
    cells = 0
    macros = []
    unknown = set()

    def walk(module, prefix):
        nonlocal cell_area, cells
        for master, name in modules[module]:
            if master in sizes:
                width, height, cell_class = sizes[master]
                if cell_class == "BLOCK":
                    macros.append((prefix + name, master, width, height))
                else:
                    cell_area += width * height
                    cells += 1
            elif master in modules:
                walk(master, prefix + name + ".")
            else:
                unknown.add(master)

    walk(top, "")
    return cell_area, cells, macros, unknown


# OUTLINE
def l_core_area(height):
    width = ASPECT * height
    return (width - 2 * MARGIN) * (height - 2 * MARGIN) - NOTCH_WIDTH * width * NOTCH_HEIGHT * height


def solve_height(area):
    low, high = 10.0, 5000.0
    for _ in range(100):
        middle = (low + high) / 2
        if l_core_area(middle) < area:
            low = middle
        else:
            high = middle
    return high


def derive(cell_area_synth, macro_area, cell_area_override):
    if cell_area_override:
        cell_area = cell_area_override
        source = "fixed standard-cell area %.0f um2" % cell_area
    elif cell_area_synth is None:
        cell_area = FIRST_ESTIMATE_UM2
        source = "first estimate %.0f um2 of standard cells" % cell_area
    else:
        cell_area = cell_area_synth * GROWTH
        source = "synthesized %.0f um2 x %.2f growth = %.0f um2 of standard cells" % (cell_area_synth, GROWTH, cell_area)
    l_target = (cell_area + macro_area) / UTILIZATION
    height = solve_height(l_target)

    core_height = snap(height - 2 * MARGIN, ROW, mode="up")
    die_height = round(core_height + 2 * MARGIN, 3)
    core_width = snap(ASPECT * die_height - 2 * MARGIN, SITE, mode="up")
    die_width = round(core_width + 2 * MARGIN, 3)
    notch_x = round(2 * MARGIN + snap((1 - NOTCH_WIDTH) * die_width - 2 * MARGIN, SITE), 3)
    notch_y = round(2 * MARGIN + snap((1 - NOTCH_HEIGHT) * die_height - 2 * MARGIN, ROW), 3)

    core = [MARGIN, MARGIN, round(die_width - MARGIN, 3), round(die_height - MARGIN, 3)]
    notch = [notch_x, notch_y, die_width, die_height]
    core_notch = [round(notch_x - MARGIN, 3), round(notch_y - MARGIN, 3), core[2], core[3]]
    l_area = (core[2] - core[0]) * (core[3] - core[1]) - (core_notch[2] - core_notch[0]) * (core_notch[3] - core_notch[1])
    lines = [
        "standard cells: %s" % source,
        "macros: %.0f um2" % macro_area,
        "L core at %.0f%%: (%.0f + %.0f) / %.2f = %.0f um2" % (100 * UTILIZATION, cell_area, macro_area, UTILIZATION, l_target),
        "L core = (1.5 H - %.2f)(H - %.2f) - 0.3 x 1.5 H^2, so H = %.1f um" % (2 * MARGIN, 2 * MARGIN, height),
        "box on the grids: %.3f x %.3f um (W/H %.3f), core %.3f x %.3f um (%d rows)"
        % (die_width, die_height, die_width / die_height, core_width, core_height, round(core_height / ROW)),
        "notch: x %.3f to %.3f, y %.3f to %.3f, %.1f x %.1f um (%.1f%% of the box)"
        % (notch_x, die_width, notch_y, die_height, die_width - notch_x, die_height - notch_y,
           100 * (die_width - notch_x) * (die_height - notch_y) / (die_width * die_height)),
        "L core area %.0f um2, planned utilization %.1f%% over the L, %.1f%% over the core box"
        % (l_area, 100 * (cell_area + macro_area) / l_area,
           100 * (cell_area + macro_area) / ((core[2] - core[0]) * (core[3] - core[1]))),
    ]
    outline = {
        "die": [0.0, 0.0, die_width, die_height],
        "core": core,
        "notch": notch,
        "core_notch": core_notch,
        "l_core_area": round(l_area, 1),
        "cell_area_planned": round(cell_area, 1),
        "macro_area": round(macro_area, 1),
    }
    return outline, lines


# MACROS
def on_pin_tracks(y, height, orient, phase, row_origin):
    # The router reaches a fakeram pin only by a via when the pin sits between two M4
    # tracks, and at one macro it found no path at all (DRT-0255). Step up whole rows
    # until every pin centre lies on an M4 track.
    for _ in range(round(2 * M4_PITCH / 0.006)):
        centre = y + (height - phase if orient in ("MX", "R180") else phase)
        offset = (centre - TRACK_OFFSET) % M4_PITCH
        if min(offset, M4_PITCH - offset) < 1e-4:
            return round(y, 3)
        y = snap(y + ROW, ROW, row_origin)
    sys.exit("floorplan: no row puts the pins of a %.3f um macro on the M4 tracks" % height)


def channel_width(halo):
    return snap(max(MIN_CHANNEL, MIN_TAP_ROW + TAP_ROW_MARGIN + 2 * halo), SITE, mode="up")


def place_macros(outline, sizes, phases, halo):
    core = outline["core"]
    channel = channel_width(halo)
    weight_width, weight_height, _ = sizes[WEIGHT_MASTER]
    track_height = sizes[TRACK_MASTER][1]
    slots = {"weight": [], "track": []}
    channels = []

    # Weight store: mirrored pairs along the south edge, pins facing the pair's channel.
    x = core[0]
    y = on_pin_tracks(core[1], weight_height, "MY", phases[WEIGHT_MASTER], core[1])
    for _ in range(WEIGHT_PAIRS):
        right_x = snap(x + weight_width + channel, SITE, core[0], "up")
        slots["weight"].append([x, y, "MY"])
        slots["weight"].append([right_x, y, "R0"])
        channels.append([round(x + weight_width, 3), y, right_x, round(y + weight_height, 3)])
        x = snap(right_x + weight_width, SITE, core[0], "up")
    weight_east = round(x, 3)
    weight_north = round(y + weight_height, 3)

    # Track store: stacked pair west of the column, pins facing the ingest channel on the west edge.
    track_x = snap(core[0] + channel, SITE, core[0], "up")
    pair_height = snap(track_height, ROW, mode="up") + track_height
    free_bottom = weight_north + MIN_TAP_ROW
    track_y = snap(free_bottom + (core[3] - free_bottom - pair_height) / 2, ROW, core[1], "up")
    track_y = on_pin_tracks(track_y, track_height, "R0", phases[TRACK_MASTER], core[1])
    top_y = snap(track_y + track_height, ROW, core[1], "up")
    top_y = on_pin_tracks(top_y, track_height, "MX", phases[TRACK_MASTER], core[1])
    slots["track"].append([track_x, track_y, "R0"])
    slots["track"].append([track_x, top_y, "MX"])
    channels.append([core[0], track_y, track_x, round(top_y + track_height, 3)])

    if weight_east > outline["die"][2] / 2:
        sys.exit("floorplan: weight store (east edge %.1f) leaves the southwest quadrant" % weight_east)
    if round(top_y + track_height, 3) > outline["core_notch"][1] + outline["die"][3] / 2:
        sys.exit("floorplan: track store does not fit the west column")
    lines = [
        "channel %.3f um between pin edges, rows in it %.3f um wide after %.3f um halos"
        % (channel, channel - 2 * halo, halo),
        "weight store: 3 pairs from x %.3f to %.3f, y %.3f to %.3f" % (core[0], weight_east, y, weight_north),
        "track store: x %.3f, y %.3f to %.3f, pins facing the west channel"
        % (track_x, track_y, top_y + track_height),
    ]
    return slots, channels, lines


# PINS
def pin_groups(outline, slots, sizes):
    die = outline["die"]
    notch = outline["notch"]
    track_bottom = slots["track"][0][1]
    track_top = slots["track"][1][1] + sizes[TRACK_MASTER][1]
    rx_middle = (track_bottom + track_top) / 2
    pitch = PIN_PITCH_TRACKS * M4_PITCH
    rx_count = 3 + 64
    west_start = snap(rx_middle - pitch * (rx_count - 1) / 2, M4_PITCH, TRACK_OFFSET)

    south_count = 2 + 64
    south_middle = (die[2] / 2 + die[2]) / 2
    south_start = snap(south_middle - pitch * (south_count - 1) / 2, M5_PITCH, TRACK_OFFSET)

    # North edge of the L ends at the notch; clk_core takes the east end and the rest run west from it.
    north_east = snap(notch[0] - 2 * MARGIN, M5_PITCH, TRACK_OFFSET, "down")
    north_count = 4 + 24
    north_start = round(north_east - pitch * north_count, 3)
    return [
        {"edge": "west", "layer": "M4", "start": west_start, "pitch": pitch,
         "ports": ["clk_rx", "rst_rx_n", "rx_valid", "rx_data[*]"]},
        {"edge": "south", "layer": "M5", "start": south_start, "pitch": pitch,
         "ports": ["out_valid", "out_data[*]", "out_ready"]},
        {"edge": "north", "layer": "M5", "start": north_start, "pitch": pitch,
         "ports": ["scan_in[*]", "scan_out[*]", "test_mode", "scan_en", "rst_core_n", "clk_core"]},
    ]


# OUTPUT
def tcl_list(values):
    return "{" + " ".join(str(value) for value in values) + "}"


def write_tcl(path, generator_args, outline, slots, channels, pins):
    lines = [
        "# Generated by flow/floorplan.py %s" % generator_args,
        "",
        "set die_box %s" % tcl_list(outline["die"]),
        "set core_box %s" % tcl_list(outline["core"]),
        "set notch_box %s" % tcl_list(outline["notch"]),
        "set core_notch_box %s" % tcl_list(outline["core_notch"]),
        "set track_master %s" % TRACK_MASTER,
        "set weight_master %s" % WEIGHT_MASTER,
        "set track_slots {%s}" % " ".join(tcl_list(slot) for slot in slots["track"]),
        "set weight_slots {%s}" % " ".join(tcl_list(slot) for slot in slots["weight"]),
        "set channel_boxes {%s}" % " ".join(tcl_list(box) for box in channels),
        "set pin_groups {",
    ]
    for group in pins:
        lines.append("  {%s %s %s %s {%s}}" % (group["edge"], group["layer"], group["start"], group["pitch"],
                                              " ".join(group["ports"])))
    lines.append("}")
    with open(path, "w") as tcl:
        tcl.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Derive the L outline, macro slots and pin groups.")
    parser.add_argument("--netlist", help="synthesized Verilog; the first estimate is used without it")
    parser.add_argument("--top", default="mvf_fitter")
    parser.add_argument("--lef", action="append", default=[], help="cell and macro LEF, repeatable")
    parser.add_argument("--cell-area", type=float, default=0.0, help="fixed standard-cell area in um2")
    parser.add_argument("--halo", type=float, default=1.08, help="rows kept back from a macro edge, um")
    parser.add_argument("--out", required=True, help="folder for floorplan.tcl and floorplan.json")
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    phases = read_pin_phases(args.lef)
    for master in (TRACK_MASTER, WEIGHT_MASTER):
        if master not in sizes:
            sys.exit("floorplan: no LEF given for %s" % master)
        if len(phases.get(master, ())) != 1:
            sys.exit("floorplan: M4 signal pins of %s are not on one track phase (%s)"
                     % (master, sorted(phases.get(master, ()))))
        phases[master] = phases[master].pop()

    cell_area_synth = None
    lines = []
    if args.netlist:
        modules = read_netlist(args.netlist)
        if args.top not in modules:
            sys.exit("floorplan: module %s not in %s" % (args.top, args.netlist))
        cell_area_synth, cells, macros, unknown = count_cells(modules, args.top, sizes)
        if unknown:
            sys.exit("floorplan: no LEF size for %s" % " ".join(sorted(unknown)))
        counts = {master: sum(1 for macro in macros if macro[1] == master) for master in (TRACK_MASTER, WEIGHT_MASTER)}
        if counts[TRACK_MASTER] != 2 or counts[WEIGHT_MASTER] != 2 * WEIGHT_PAIRS:
            sys.exit("floorplan: expected 2 %s and %d %s, found %s"
                     % (TRACK_MASTER, 2 * WEIGHT_PAIRS, WEIGHT_MASTER, counts))
        macro_area = sum(width * height for _, _, width, height in macros)
        lines.append("netlist %s: %d standard cells, %.0f um2, %d macros"
                     % (os.path.basename(args.netlist), cells, cell_area_synth, len(macros)))
    else:
        track = sizes[TRACK_MASTER]
        weight = sizes[WEIGHT_MASTER]
        macro_area = 2 * track[0] * track[1] + 2 * WEIGHT_PAIRS * weight[0] * weight[1]

    outline, outline_lines = derive(cell_area_synth, macro_area, args.cell_area)
    slots, channels, macro_lines = place_macros(outline, sizes, phases, args.halo)
    pins = pin_groups(outline, slots, sizes)
    lines += outline_lines + macro_lines

    os.makedirs(args.out, exist_ok=True)
    generator_args = "--netlist %s" % args.netlist if args.netlist else "(first estimate)"
    write_tcl(os.path.join(args.out, "floorplan.tcl"), generator_args, outline, slots, channels, pins)
    plan = dict(outline)
    plan.update({
        "generator": "flow/floorplan.py",
        "track_master": TRACK_MASTER,
        "weight_master": WEIGHT_MASTER,
        "slots": slots,
        "channels": channels,
        "min_channel": MIN_CHANNEL,
        "pins": pins,
        "derivation": lines,
    })
    with open(os.path.join(args.out, "floorplan.json"), "w") as out:
        json.dump(plan, out, indent=1)
    with open(os.path.join(args.out, "derivation.txt"), "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
