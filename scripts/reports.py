#!/usr/bin/env python3
import argparse
import collections
import json
import re
import struct
import subprocess
import sys
import zlib
from pathlib import Path

import numpy as np

SLACK_ROLES = ("setup", "hold", "recovery", "removal", "output setup", "output hold")
EXCEPTION_COMMANDS = ("set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path", "set_case_analysis",
                      "set_disable_timing", "set_clock_groups")
GROUND_VOLTS = 0.0
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAP|PHY_)")   # instance names that the flow gives its fill, decap and taps
PICTURE_WIDTH = 640                 # pixels per rail
RAMP = [(0.0, (40, 60, 200)), (0.25, (0, 170, 220)), (0.5, (60, 190, 80)), (0.75, (250, 200, 30)), (1.0, (220, 30, 30))]


def fail(message):
    print(f"reports: FAIL: {message}")
    sys.exit(1)


def bus_of(name):
    return re.sub(r"\[\d+\]$", "[*]", name)


def literal(text):
    # Names such as _114609_ would read as hyperlink references in reStructuredText.
    return f"``{text}``" if any(character in text for character in "_*|\\`") and "``" not in text else text


def table(header, rows, markup=False):
    # reStructuredText simple table, also plain enough for the text reports.
    cells = [list(map(str, header))] + [[literal(str(cell)) if markup else str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(cells[0], widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in cells[1:]]
    return "\n".join(lines + [rule]) + "\n"


def ns(value):
    return "-" if value is None else f"{value:+.3f}"


# INPUTS
def missing_inputs(args, netlists):
    paths = [args.signoff / "report.json", args.plan]
    for mode in args.modes:
        for corner in args.corners:
            folder = args.signoff / "timing" / mode / corner
            paths += [folder / "sta.tsv", folder / "setup.rpt", folder / "hold.rpt"]
    for rail in args.rails:
        paths += [args.signoff / "ir" / f"{rail}.voltage.csv", args.signoff / "ir" / f"{rail}.log"]
    paths += [path for _, path in netlists]
    return [str(path) for path in paths if not path.is_file()]


def read_report(path):
    report = json.loads(path.read_text())
    skipped = [check for check in ("slack", "clocks", "power", "ir") if check in report.get("not_run", [])]
    if skipped:
        fail(f"{path} is not from a whole sign-off run: {', '.join(skipped)} not run")
    return report


def items_of(report, check, prefix=""):
    return [item for item in report["checks"].get(check, {}).get("items", []) if item["name"].startswith(prefix)]


# TIMING
def read_facts(path):
    slacks = []
    sinks = collections.defaultdict(list)
    sink_clocks = {}
    exceptions = []
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack":
                start = fields[6] if len(fields) > 6 else ""
                slacks.append((fields[1], fields[2], fields[3] == "1", float(fields[4]), fields[5], start))
            elif fields[0] == "sink":
                sinks[fields[1]].append(float(fields[3]))
                sink_clocks[fields[2].rpartition("/")[0]] = fields[1]
            elif fields[0] == "sdc" and fields[1] in EXCEPTION_COMMANDS:
                exceptions.append(fields[1:])
    if not slacks:
        fail(f"{path} holds no slack, so timing did not finish in that session")
    return slacks, sinks, sink_clocks, exceptions


def scan_enable_paths(slacks, sink_clocks):
    # Endpoints on SE pins whose worst path starts at scan_en, by the clock of
    # the flop or as a clock gate, which is no sink of the tree.
    groups = {}
    for side, role, _, slack, end, start in slacks:
        if start != "scan_en" or not end.endswith("/SE"):
            continue
        instance = end.rpartition("/")[0]
        target = f"{sink_clocks[instance]} flops" if instance in sink_clocks else "clock gates"
        entry = groups.setdefault((target, side), {"pins": 0, "worst": None})
        entry["pins"] += 1
        if entry["worst"] is None or slack < entry["worst"][0]:
            entry["worst"] = (slack, role, end)
    return groups


def exception_rows(exceptions):
    # One row for each exception: its command, options, value, and the count, kind and first name of its
    # sources and targets. Each object list is one field of the session's record.
    def objects(field):
        names = re.findall(r"(pins|ports|clocks|cells):([^ }]+)", field)
        if not names:
            return "-"
        kinds = "/".join(sorted({kind for kind, _ in names}))
        return f"{len(names)} {kinds}, {names[0][1]}" if len(names) > 1 else f"{kinds[:-1]} {names[0][1]}"

    rows = []
    for fields in exceptions:
        command, words = fields[0], fields[1:]
        options = [word for word in words if word.startswith("-") and word not in ("-from", "-to", "-through")]
        value = next((word for word in words if re.fullmatch(r"-?[\d.]+", word)), "-")
        source = objects(words[words.index("-from") + 1]) if "-from" in words else "-"
        if "-to" in words:
            target = objects(words[words.index("-to") + 1])
        elif command in ("set_case_analysis", "set_disable_timing"):
            target = objects(words[-1])
        else:
            target = "-"
        rows.append([command, " ".join(options) or "-", value, source, target])
    return rows


def slack_summary(slacks):
    summary = {}
    for side, role, _, slack, _, _ in slacks:
        entry = summary.setdefault(role, {"worst": None, "tns": 0.0, "failing": 0, "endpoints": 0})
        entry["endpoints"] += 1
        if entry["worst"] is None or slack < entry["worst"]:
            entry["worst"] = slack
        if slack < 0:
            entry["tns"] += slack
            entry["failing"] += 1
    return summary


def port_paths(slacks):
    # The folder keeps the worst path of each endpoint only, so an input port shows
    # where it starts some endpoint's worst path. Output ports are endpoints themselves.
    groups = {}
    for side, role, is_port, slack, end, start in slacks:
        if is_port:
            key = ("output", bus_of(end), side)
        elif start and "/" not in start:
            key = ("input", bus_of(start), side)
        else:
            continue
        entry = groups.setdefault(key, {"paths": 0, "worst": None})
        entry["paths"] += 1
        if entry["worst"] is None or slack < entry["worst"][0]:
            entry["worst"] = (slack, role, start, end)
    return groups


def worst_by_group(path):
    worst = {}
    text = path.read_text()
    for block in re.split(r"(?m)^(?=Startpoint: )", text):
        group = re.search(r"^Path Group: (.+)$", block, re.M)
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((\w+)\)", block, re.M)
        if not group or not slack or group.group(1) in worst:
            continue
        start = re.search(r"^Startpoint: (\S+)\s*\n?\s*(?:\((.*)\))?", block, re.M)
        end = re.search(r"^Endpoint: (\S+)\s*\n?\s*(?:\((.*)\))?", block, re.M)
        launch = re.search(r"clocked by (\S+)", start.group(2) or "") if start else None
        capture = re.search(r"clocked by (\S+)", end.group(2) or "") if end else None
        worst[group.group(1)] = {
            "slack": float(slack.group(1)),
            "start": start.group(1) if start else "?",
            "end": end.group(1) if end else "?",
            "launch": launch.group(1) if launch else "-",
            "capture": capture.group(1) if capture else "-",
            "text": block.rstrip(),
        }
    return worst


def timing_reports(args, report):
    summary_rows = []
    group_rows = []
    port_rows = []
    clock_rows = []
    enable_rows = []
    exception_table = []
    path_text = []
    excerpt = {"summary": {}, "groups": {}, "ports": {}, "enable": [], "exceptions": []}
    for mode in args.modes:
        for corner in args.corners:
            folder = args.signoff / "timing" / mode / corner
            slacks, sinks, sink_clocks, exceptions = read_facts(folder / "sta.tsv")
            summary = slack_summary(slacks)

            for (target, side), entry in sorted(scan_enable_paths(slacks, sink_clocks).items()):
                slack, role, end = entry["worst"]
                row = [mode, corner, target, "setup" if side == "max" else "hold", entry["pins"], ns(slack), end]
                enable_rows.append(row)
                excerpt["enable"].append(row)
            if corner == args.corners[0]:
                rows = [[mode] + row for row in exception_rows(exceptions)]
                exception_table += rows
                excerpt["exceptions"] += rows
            for role in list(SLACK_ROLES) + sorted(set(summary) - set(SLACK_ROLES)):
                if role not in summary:
                    continue
                entry = summary[role]
                summary_rows.append([mode, corner, role, ns(entry["worst"]), f"{entry['tns']:.3f}", entry["failing"],
                                     entry["endpoints"]])
                key = (mode, role)
                best = excerpt["summary"].get(key)
                if best is None or entry["worst"] < best[0]:
                    excerpt["summary"][key] = (entry["worst"], corner, entry["failing"])

            for side, name in (("max", "setup.rpt"), ("min", "hold.rpt")):
                for group, path in worst_by_group(folder / name).items():
                    group_rows.append([mode, corner, side, group, path["launch"], path["capture"], ns(path["slack"]),
                                       path["start"], path["end"]])
                    path_text.append(f"# {mode} {corner} {side}, path group {group}\n\n{path['text']}\n")
                    key = (mode, side, group)
                    best = excerpt["groups"].get(key)
                    if best is None or path["slack"] < best[0]:
                        excerpt["groups"][key] = (path["slack"], corner, path["start"], path["end"])

            for (direction, bus, side), entry in sorted(port_paths(slacks).items()):
                slack, role, start, end = entry["worst"]
                port_rows.append([mode, corner, direction, bus, side, entry["paths"], ns(slack), role, start, end])
                key = (mode, direction, bus, side)
                best = excerpt["ports"].get(key)
                if best is None or slack < best[0]:
                    excerpt["ports"][key] = (slack, corner)

            for clock, latencies in sorted(sinks.items()):
                mean = sum(latencies) / len(latencies)
                clock_rows.append([mode, corner, clock, len(latencies), f"{mean:.3f}", f"{min(latencies):.3f}",
                                   f"{max(latencies):.3f}", f"{1000 * (max(latencies) - min(latencies)):.1f}"])

    skew_rows = [[item["name"], item["status"], item["text"]] for item in items_of(report, "clocks", "port_skew/")]
    slack_items = [[item["name"], item["status"], item["text"]] for item in items_of(report, "slack")]

    text = [f"Timing of run {args.run} from {args.signoff}\n",
            "Slack by check, from each session's endpoints (ns)\n",
            table(["mode", "corner", "check", "worst", "tns", "failing", "endpoints"], summary_rows),
            "\nSign-off items of the slack check\n",
            table(["item", "status", "text"], slack_items),
            "\nWorst path of each path group (full paths in timing_paths.txt)\n",
            table(["mode", "corner", "side", "group", "launch", "capture", "slack", "startpoint", "endpoint"], group_rows),
            "\nPort paths, worst by port or bus. An input appears where it starts the worst path of some endpoint.\n",
            table(["mode", "corner", "direction", "ports", "side", "paths", "worst", "check", "startpoint", "endpoint"],
                  port_rows),
            "\nscan_en to the SE pins, worst path by the clock of the flip-flops, and to the clock gates\n",
            table(["mode", "corner", "SE pins of", "side", "pins", "worst", "endpoint"], enable_rows),
            "\nExceptions and case analysis as each mode's sessions read them, from the first corner\n",
            table(["mode", "command", "options", "value", "from", "to"], exception_table),
            "\nClock insertion at the register clock pins (ns, spread in ps)\n",
            table(["mode", "corner", "clock", "sinks", "mean", "min", "max", "spread"], clock_rows),
            "\nPort registers against the mean arrival, as the sign-off clocks check measures them\n",
            table(["item", "status", "text"], skew_rows)]
    (args.out / "timing.txt").write_text("\n".join(text))
    (args.out / "timing_paths.txt").write_text("\n\n".join(path_text))
    return excerpt, clock_rows, skew_rows


# IR DROP
def supply_volts(log):
    match = re.search(r"Supply voltage\s*:\s*(\S+)\s*V", log.read_text())
    if not match:
        fail(f"{log} gives no supply voltage")
    return float(match.group(1))


def read_drops(path, volts, ground):
    drops = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0])
    with open(path) as handle:
        header = handle.readline().strip().split(",")
        if header[:1] != ["Instance"] or "Voltage" not in header:
            fail(f"{path} has an unknown header {header}")
        column = {name: index for index, name in enumerate(header)}
        for line in handle:
            fields = line.rstrip("\n").split(",")
            voltage = float(fields[column["Voltage"]])
            drop = voltage - GROUND_VOLTS if ground else volts - voltage
            entry = drops[fields[column["Instance"]].replace("\\", "")]
            entry[0] = max(entry[0], drop)
            entry[1] += float(fields[column["X location"]])
            entry[2] += float(fields[column["Y location"]])
            entry[3] += 1
    if not drops:
        fail(f"{path} lists no instance")
    return {name: (drop, x / count, y / count) for name, (drop, x, y, count) in drops.items()}


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_colour), (high, high_colour) in zip(RAMP, RAMP[1:]):
        if fraction <= high:
            weight = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * weight) for a, b in zip(low_colour, high_colour))
    return RAMP[-1][1]


def write_png(path, pixels):
    rows = b"".join(b"\x00" + row.tobytes() for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", pixels.shape[1], pixels.shape[0], 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                     + chunk(b"IEND", b""))


def drop_picture(path, rails, die, notch, top):
    # One panel per rail. The box is cut into bins of about four instances each, and a
    # bin takes the colour of the largest drop in it, on a scale shared by the rails.
    count = max(len(drops) for _, drops in rails)
    columns = int(min(PICTURE_WIDTH / 2, max(8, (count / 4 * die[0] / die[1]) ** 0.5)))
    pixels = PICTURE_WIDTH // columns
    rows = max(1, round(columns * die[1] / die[0]))
    width, height = columns * pixels, rows * pixels
    gap = 16
    bar = 12
    image = np.full((height + 3 * gap + bar, len(rails) * (width + gap) + gap, 3), 255, dtype=np.uint8)
    lut = np.array([colour(step / 255) for step in range(256)], dtype=np.uint8)
    notch_left = int(notch[0] / die[0] * width)
    notch_top = height - int(notch[1] / die[1] * height)
    for panel, (rail, drops) in enumerate(rails):
        worst = np.full((rows, columns), -1.0)
        for drop, x, y in drops.values():
            column = min(columns - 1, max(0, int(x / die[0] * columns)))
            row = min(rows - 1, max(0, rows - 1 - int(y / die[1] * rows)))
            worst[row, column] = max(worst[row, column], drop)
        bins = np.full((rows, columns, 3), 255, dtype=np.uint8)
        filled = worst >= 0
        bins[filled] = lut[np.clip((worst[filled] / top * 255).astype(int), 0, 255)]
        view = image[gap:gap + height, gap + panel * (width + gap):gap + panel * (width + gap) + width]
        view[:] = np.repeat(np.repeat(bins, pixels, axis=0), pixels, axis=1)

        # NOTCH AND OUTLINE
        view[:notch_top, notch_left:] = (225, 225, 225)
        view[0, :notch_left + 1] = view[-1, :] = 0
        view[:, 0] = view[notch_top:, -1] = 0
        view[notch_top, notch_left:] = 0
        view[:notch_top + 1, notch_left] = 0

    span = image.shape[1] - 2 * gap
    ramp = np.array([colour(step / span) for step in range(span)], dtype=np.uint8)
    image[height + 2 * gap:height + 2 * gap + bar, gap:gap + span] = ramp
    write_png(path, image)


def ir_report(args, report, die, notch):
    volts = {rail: supply_volts(args.signoff / "ir" / f"{rail}.log") for rail in args.rails}
    supply = max(volts.values())
    if supply <= 0:
        fail("no rail of the IR analysis has a positive supply voltage")
    rails = []
    rows = []
    text = [f"Static IR drop of run {args.run} from {args.signoff}/ir, supply {supply:.3f} V\n"]
    for rail in args.rails:
        ground = volts[rail] == GROUND_VOLTS
        drops = read_drops(args.signoff / "ir" / f"{rail}.voltage.csv", supply, ground)
        rails.append((rail, drops))
        ranked = sorted(drops.items(), key=lambda item: -item[1][0])
        name, (drop, x, y) = ranked[0]
        mean = sum(value[0] for value in drops.values()) / len(drops)
        rows.append([rail, "ground" if ground else "power", f"{1000 * drop:.2f}", f"{100 * drop / supply:.3f}",
                     f"{1000 * mean:.2f}", name, f"({x:.2f}, {y:.2f})"])
        cells = [(name, value) for name, value in ranked if not PHYSICAL_ONLY.match(name)][:10]
        text.append(f"\n{rail}: the 10 instances with the largest drop, without fill, decap and tap cells (mV, um)\n")
        text.append(table(["instance", "drop", "x", "y"],
                          [[name, f"{1000 * value[0]:.2f}", f"{value[1]:.2f}", f"{value[2]:.2f}"]
                           for name, value in cells]))
    top = max(1e-6, max(max(value[0] for value in drops.values()) for _, drops in rails))
    summary = table(["rail", "kind", "worst_mv", "worst_pct", "mean_mv", "worst instance", "at"], rows)
    items = table(["item", "status", "text"], [[item["name"], item["status"], item["text"]]
                                                for item in items_of(report, "ir")])
    text[1:1] = [summary, "\nSign-off items of the ir check\n", items,
                 f"\nir_drop.png has one panel per rail ({', '.join(args.rails)}), coloured from 0 (blue) to "
                 f"{1000 * top:.2f} mV (red), the notch in grey.\n"]
    (args.out / "ir.txt").write_text("".join(text))
    drop_picture(args.out / "ir_drop.png", rails, die, notch, top)
    return rows, top


# VT MIX
def vt_report(args, netlists):
    checker = Path(__file__).resolve().parent / "check_vt.py"
    rows = []
    class_rows = []
    failed = []
    text = []
    for label, path in netlists:
        result = subprocess.run([sys.executable, str(checker), str(path)], capture_output=True, text=True)
        output = result.stdout + result.stderr
        text.append(f"# {label}: {path}\n{output}")
        share = re.search(r"LVT share without filler, decap and tap cells: ([\d.]+)%", output) or \
            re.search(r"LVT share of cell area: ([\d.]+)%", output)
        slvt = re.search(r"^SLVT\s+(\d+)", output, re.M)
        cells = sum(int(match) for match in re.findall(r"^(?:LVT|RVT|SLVT)\s+(\d+)", output, re.M))
        verdict = "PASS" if result.returncode == 0 else "FAIL"
        if result.returncode != 0:
            failed.append(label)
        rows.append([label, path.name, cells, f"{share.group(1)}%" if share else "-", slvt.group(1) if slvt else "-",
                     verdict])
        for match in re.finditer(r"^(registers|clock tree|hold and repair|logic)\s+(\d+)\s+([\d.]+)\s+([\d.]+)%"
                                 r"\s+([\d.]+)%\s+(\d+)$", output, re.M):
            class_rows.append([label, match.group(1), match.group(2), match.group(3), f"{match.group(5)}%",
                               match.group(6)])
    (args.out / "vt.txt").write_text("\n".join(text))
    return rows, class_rows, failed


# RUN RECORD EXCERPT
def excerpt_text(args, report, timing, clock_rows, skew_rows, ir_rows, top, vt_rows, class_rows):
    title = f"Reports of run {args.run}"
    lines = [title, "=" * len(title), "",
             f"Written by ``make reports`` from ``{args.signoff}`` (signoff {report.get('version', '?')}, verdict "
             f"{report.get('verdict', '?')}) and the flow's netlists. The full reports are in ``{args.out}``.", ""]

    lines += ["Timing", "------", "", "Worst slack of each check over the corners (ns):", ""]
    rows = [[mode, role, ns(worst), corner, failing] for (mode, role), (worst, corner, failing)
            in sorted(timing["summary"].items())]
    lines += [table(["mode", "check", "worst", "corner", "failing"], rows, markup=True)]
    lines += ["Worst path of each path group over the corners:", ""]
    rows = [[mode, "setup" if side == "max" else "hold", group, ns(slack), corner, start, end]
            for (mode, side, group), (slack, corner, start, end) in sorted(timing["groups"].items())]
    lines += [table(["mode", "side", "group", "slack", "corner", "startpoint", "endpoint"], rows, markup=True)]
    lines += ["Port paths, worst over the corners:", ""]
    rows = [[mode, direction, bus, "setup" if side == "max" else "hold", ns(slack), corner]
            for (mode, direction, bus, side), (slack, corner) in sorted(timing["ports"].items())]
    lines += [table(["mode", "direction", "ports", "side", "worst", "corner"], rows, markup=True)]
    if timing["enable"]:
        lines += ["``scan_en`` to the SE pins, worst path by the clock of the flip-flops and to the clock gates (ns):", ""]
        lines += [table(["mode", "corner", "SE pins of", "side", "pins", "worst", "endpoint"], timing["enable"],
                        markup=True)]
    lines += ["Exceptions and case analysis, as read in each mode:", ""]
    lines += [table(["mode", "command", "options", "value", "from", "to"], timing["exceptions"], markup=True)]
    lines += ["Clock insertion at the register clock pins (ns, spread in ps):", ""]
    lines += [table(["mode", "corner", "clock", "sinks", "mean", "min", "max", "spread"], clock_rows, markup=True)]
    lines += ["Port registers against the mean arrival:", ""]
    lines += [table(["item", "status", "text"], skew_rows, markup=True)]

    lines += ["IR drop", "-------", ""]
    lines += [table(["rail", "kind", "worst_mv", "worst_pct", "mean_mv", "worst instance", "at"], ir_rows, markup=True)]
    picture = f"{args.run.replace('-', '_')}_ir_drop.png"
    lines += [f".. image:: {picture}", "",
              f"Each panel is one rail, coloured from 0 (blue) to {1000 * top:.2f} mV (red), with the notch in grey.", ""]

    lines += ["Vt mix", "------", "",
              "LVT share of the cell area without fill, decap and tap cells, as ``scripts/check_vt.py`` gives it:", ""]
    lines += [table(["netlist", "file", "cells", "LVT share", "SLVT", "check_vt"], vt_rows, markup=True)]
    if class_rows:
        lines += ["LVT share by class in the databases:", ""]
        lines += [table(["netlist", "class", "cells", "area_um2", "LVT share", "SLVT"], class_rows, markup=True)]
    return "\n".join(lines), picture


def main():
    parser = argparse.ArgumentParser(description="Timing, IR drop and Vt reports from a whole sign-off run.")
    parser.add_argument("--run", required=True, help="run name for the excerpt in runs/")
    parser.add_argument("--signoff", required=True, type=Path, help="output folder of the whole sign-off run")
    parser.add_argument("--plan", required=True, type=Path, help="floorplan.json, for the notch in the picture")
    parser.add_argument("--netlist", action="append", default=[], metavar="LABEL=PATH",
                        help="netlist or database for the Vt mix, in flow order")
    parser.add_argument("--modes", nargs="+", default=["func", "shift", "capture"])
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--rails", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--out", type=Path, default=Path("build/reports"))
    parser.add_argument("--runs", type=Path, default=Path("runs"))
    args = parser.parse_args()

    netlists = []
    for entry in args.netlist:
        label, _, path = entry.partition("=")
        if not path:
            fail(f"--netlist {entry} is not LABEL=PATH")
        netlists.append((label, Path(path)))
    if not netlists:
        fail("no --netlist given")
    missing = missing_inputs(args, netlists)
    if missing:
        fail("missing inputs:\n  " + "\n  ".join(missing))

    report = read_report(args.signoff / "report.json")
    plan = json.loads(args.plan.read_text())
    die = (plan["die"][2] - plan["die"][0], plan["die"][3] - plan["die"][1])
    notch = plan["notch"]
    args.out.mkdir(parents=True, exist_ok=True)
    args.runs.mkdir(parents=True, exist_ok=True)

    timing, clock_rows, skew_rows = timing_reports(args, report)
    ir_rows, top = ir_report(args, report, die, notch)
    vt_rows, class_rows, failed = vt_report(args, netlists)

    text, picture = excerpt_text(args, report, timing, clock_rows, skew_rows, ir_rows, top, vt_rows, class_rows)
    excerpt = args.runs / f"{args.run.replace('-', '_')}_reports.rst"
    excerpt.write_text(text)
    (args.runs / picture).write_bytes((args.out / "ir_drop.png").read_bytes())
    print(f"reports: {args.out}/timing.txt timing_paths.txt ir.txt ir_drop.png vt.txt, excerpt {excerpt}")
    if failed:
        fail(f"check_vt failed on {', '.join(failed)} (see {args.out}/vt.txt)")
    print("reports: PASS")


if __name__ == "__main__":
    main()
