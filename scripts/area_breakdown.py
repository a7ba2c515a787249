#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from collections import Counter, defaultdict

UNIT_ORDER = ("u_fifo", "u_ingest", "u_config", "u_track_store", "u_sequencer", "g_lane", "all lanes",
              "u_normalizer", "u_weight_store", "u_output", "u_core_reset", "top", "ports", "total")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF|DLL|DHL)")
CLOCK_GATE = re.compile(r"^ICG")
STANDARD_CELL = re.compile(r"_ASAP7_75t_\w+$")
GENERATED = re.compile(r"^_\d+_$")
IDENTIFIER = r"(\\\S+|[A-Za-z_][\w$]*)"
TERM = re.compile(IDENTIFIER + r"(?:\s*\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\])?$")
CONSTANT = re.compile(r"(\d+)'[bhdo][0-9a-fA-FxXzZ_]+$")
RANGE = r"(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?"
DECLARATION = re.compile(r"(input|output|inout|wire)\s+" + RANGE + IDENTIFIER + r"$")
INSTANCE = re.compile(r"(\S+)\s+" + IDENTIFIER + r"\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")


def fail(message):
    print(f"area_breakdown: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


# LIBERTY
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt", errors="replace") as handle:
            depth, cell, pin, cell_depth = 0, None, None, 0
            for line in handle:
                group = re.match(r"\s*(cell|pin|bus)\s*\(\s*\"?([^\s\")]+)", line)
                if group and group[1] == "cell":
                    cell, cell_depth = cells.setdefault(group[2], {"area": None, "outputs": set()}), depth
                elif group and cell and depth == cell_depth + 1:
                    pin = group[2]
                attribute = re.match(r"\s*(area|direction)\s*:\s*\"?([\w.]+)", line)
                if attribute and cell and attribute[1] == "area" and depth == cell_depth + 1:
                    cell["area"] = float(attribute[2])
                elif attribute and pin and attribute[2] == "output":
                    cell["outputs"].add(pin)
                depth += line.count("{") - line.count("}")
                pin = pin if depth > cell_depth + 1 else None
                cell = cell if cell and depth > cell_depth else None
    return cells


# NETLIST
def expand(expression, widths):
    expression = expression.strip()
    if expression.startswith("{") and expression.endswith("}"):
        return [bit for part in expression[1:-1].split(",") for bit in expand(part, widths)]
    constant = CONSTANT.match(expression)
    if constant:
        return [None] * int(constant[1])
    term = TERM.match(expression)
    if not term:
        fail(f"cannot read net expression {expression!r}")
    name, high, low = term[1], term[2], term[3]
    if high is None and name not in widths:
        return [name]
    high, low = (high, low or high) if high is not None else widths[name]
    step = 1 if int(low) >= int(high) else -1
    return [f"{name}[{index}]" for index in range(int(high), int(low) + step, step)]


def read_netlist(path):
    text = open(path, errors="replace").read()
    text = re.sub(r"\(\*.*?\*\)|/\*.*?\*/|//[^\n]*", "", text, flags=re.S)
    widths, outputs, cells, modules = {}, [], [], 0

    # Yosys writes one flat module without assign statements here, so anything else is refused.
    for statement in text.split(";"):
        statement = re.sub(r"^\s*endmodule\b", "", statement).strip()
        declaration = DECLARATION.match(statement)
        instance = INSTANCE.match(statement)
        if not statement:
            continue
        elif statement.startswith("module"):
            modules += 1
        elif declaration:
            if declaration[2] is not None:
                widths[declaration[4]] = (declaration[2], declaration[3])
            if declaration[1] == "output":
                outputs.append(declaration[4])
        elif instance and instance[1] != "assign":
            pins = dict(CONNECTION.findall(instance[3]))
            if CONNECTION.sub("", instance[3]).replace(",", "").strip():
                fail(f"cannot read the connections of {instance[2]}")
            cells.append((instance[2].lstrip("\\"), instance[1], pins))
        else:
            fail(f"cannot read netlist statement {statement[:120]!r}")
    if modules != 1:
        fail(f"{path} holds {modules} modules, not one flat module")
    return widths, outputs, cells


def read_stat(path):
    text = open(path, errors="replace").read()
    area = re.search(r"Chip area for (?:top )?module .*?:\s*([\d.]+)", text)
    count = re.search(r"^\s*(\d+)\s+[\d.eE+-]+\s+cells\s*$", text, re.M)
    count = count or re.search(r"Number of cells:\s*(\d+)", text)
    if not area or not count:
        fail(f"no chip area or cell count in {path}")
    return int(count[1]), float(area[1])


# UNITS
def unit_key(unit):
    base, _, index = unit.partition("[")
    position = UNIT_ORDER.index(base) if base in UNIT_ORDER else UNIT_ORDER.index("top") - 0.5
    return position, base, int(index.rstrip("]")) if index.rstrip("]").isdigit() else 0


def unit_of(name):
    head, dot, _ = name.partition(".")
    return head if dot and not name.startswith("$") else "top"


def cones(cells, endpoint, drives, loads, bit_of):
    logic = [cell for cell in range(len(cells)) if not endpoint[cell]]
    fanout = {cell: [load for net in drives[cell] for load in loads[net] if not endpoint[load]] for cell in logic}
    waiting = Counter(load for cell in logic for load in fanout[cell])
    ready = [cell for cell in logic if not waiting[cell]]
    order = []
    while ready:
        order.append(ready.pop())
        for load in fanout[order[-1]]:
            waiting[load] -= 1
            if not waiting[load]:
                ready.append(load)
    if len(order) != len(logic):
        fail(f"{len(logic) - len(order)} combinational cells lie on a combinational loop or after one")

    # Cells are taken from the endpoints backwards, so that every load's cone is known.
    reach = {}
    for cell in reversed(order):
        reach[cell] = 0
        for net in drives[cell]:
            reach[cell] |= bit_of.get(net, 0)
            for load in loads[net]:
                reach[cell] |= bit_of[load] if endpoint[load] else reach[load]
    return reach


def attribute(cells, widths, outputs, library):
    drives, loads = [[] for _ in cells], defaultdict(list)
    for index, (_, master, pins) in enumerate(cells):
        for pin, expression in pins.items():
            for bit in filter(None, expand(expression, widths)):
                if pin in library[master]["outputs"]:
                    drives[index].append(bit)
                else:
                    loads[bit].append(index)
    endpoint = [bool(FLOP.match(master) or CLOCK_GATE.match(master) or not STANDARD_CELL.search(master))
                for _, master, _ in cells]

    # Endpoint bits are sorted by unit, so that each unit is one slice of a cone.
    keys = [(unit_of(name), index) for index, (name, _, _) in enumerate(cells) if endpoint[index]]
    keys += [("ports", bit) for name in outputs for bit in expand(name, widths)]
    keys.sort(key=lambda key: unit_key(key[0]))
    bit_of = {key: 1 << position for position, (_, key) in enumerate(keys)}
    ranges = {}
    for position, (unit, _) in enumerate(keys):
        ranges[unit] = (ranges.get(unit, (position,))[0], position + 1)
    reach = cones(cells, endpoint, drives, loads, bit_of)

    owner, shared, generated = [], 0, 0
    for index, (name, _, _) in enumerate(cells):
        if endpoint[index] or not GENERATED.match(name):
            owner.append(unit_of(name))
            continue
        cone, counts = reach[index], Counter()
        for unit, (low, high) in ranges.items():
            hits = ((cone >> low) & ((1 << (high - low)) - 1)).bit_count() if unit != "ports" else 0
            if hits:
                counts[unit] = hits
        generated += 1
        shared += len(counts) > 1
        owner.append(min(counts, key=lambda unit: (-counts[unit], unit)) if counts else
                     "ports" if cone else "unloaded")
    return owner, shared, generated


# TABLES
def rst_table(headers, rows):
    widths = [max(len(str(row[column])) for row in [headers] + rows) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{h:<{w}}" for h, w in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{value:<{w}}" if column == 0 else f"{value:>{w}}"
                               for column, (value, w) in enumerate(zip(row, widths))))
    return "\n".join(lines + [rule])


def unit_table(cells, area, owner):
    rows = defaultdict(lambda: [0, 0, 0, 0, 0.0], top=[0, 0, 0, 0, 0.0])
    for index, (_, master, _) in enumerate(cells):
        counts = (1, bool(FLOP.match(master)), bool(CLOCK_GATE.match(master)), not STANDARD_CELL.search(master),
                  area[index])
        for unit in [owner[index], "total"] + (["all lanes"] if owner[index].startswith("g_lane[") else []):
            rows[unit] = [total + count for total, count in zip(rows[unit], counts)]
    table = [[unit, f"{row[0]:,}", f"{row[1]:,}", row[2], row[3], f"{row[4]:,.1f}", f"{100 * row[4] / sum(area):.1f}%"]
             for unit, row in sorted(rows.items(), key=lambda item: unit_key(item[0]))]
    return rst_table(["unit", "cells", "flip-flops", "clock gates", "macros", "area (um2)", "share"], table)


def group_table(cells, area, prefix):
    names = [(name, area[index]) for index, (name, master, _) in enumerate(cells)
             if FLOP.match(master) and name.startswith(prefix + ".")]
    if not names:
        fail(f"no flip-flops under {prefix}")

    # An instance that holds every register of the unit (u_lane) is left out of the group names.
    children = {name[len(prefix) + 1:].split(".")[0] for name, _ in names}
    if len(children) == 1 and all(name.count(".") > prefix.count(".") + 1 for name, _ in names):
        prefix += "." + children.pop()
    groups = defaultdict(lambda: [0, 0.0])
    for name, cell_area in names:
        group = groups[re.sub(r"\[\d+\]", "", re.sub(r"(\$|_reg\b).*$", "", name[len(prefix) + 1:]))]
        group[:] = [group[0] + 1, group[1] + cell_area]
    ranked = sorted(groups.items(), key=lambda item: (-item[1][0], item[0]))
    table = [[group, f"{count:,}", f"{group_area:,.2f}"] for group, (count, group_area) in ranked]
    table.append(["total", f"{len(names):,}", f"{sum(cell_area for _, cell_area in names):,.2f}"])
    return prefix, rst_table(["register", "flip-flops", "area (um2)"], table)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stat", required=True, help="synth_stat.txt of the same synthesis")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lane", type=int, default=4, help="lane whose flip-flops are grouped by register")
    parser.add_argument("--group", action="append", default=[], help="further instance prefix to group")
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    widths, outputs, cells = read_netlist(args.netlist)
    missing = sorted({master for _, master, _ in cells if library.get(master, {}).get("area") is None})
    if missing:
        fail(f"no Liberty area for {len(missing)} cell types: {' '.join(missing[:8])}")

    # TOTALS
    area = [library[master]["area"] for _, master, _ in cells]
    stat_cells, stat_area = read_stat(args.stat)
    if len(cells) != stat_cells or abs(sum(area) - stat_area) > 1e-3:
        fail(f"{args.netlist} has {len(cells)} cells and {sum(area):.6f} um2, "
             f"{args.stat} has {stat_cells} cells and {stat_area:.6f} um2")
    print(f"Netlist {args.netlist}: {len(cells):,} cells and {sum(area):,.3f} um2, "
          f"the same as in {args.stat}.\n")

    # UNITS
    owner, shared, generated = attribute(cells, widths, outputs, library)
    if "unloaded" in owner:
        fail(f"{owner.count('unloaded')} combinational cells drive nothing")
    print(f"Named cells belong to the unit of their name. The {generated:,} combinational cells without a "
          f"hierarchical name belong to the unit that holds the most flip-flops, clock gates and macros in their "
          f"fan-out cone, ties going to the first unit by name. {shared:,} of them reach more than one unit. "
          f"A cell whose cone holds only output ports is counted under ports.\n")
    print(unit_table(cells, area, owner))

    # REGISTER GROUPS
    for prefix in [f"g_lane[{args.lane}]"] + args.group:
        prefix, table = group_table(cells, area, prefix)
        print(f"\nFlip-flops of {prefix} by register group, indices removed:\n")
        print(table)


if __name__ == "__main__":
    main()
