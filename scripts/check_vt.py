#!/usr/bin/env python3
import argparse
import collections
import glob
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

VT_BY_SUFFIX = {"_SL": "SLVT", "_L": "LVT", "_R": "RVT"}
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")
CELL_NAME = re.compile(r"^\w+_ASAP7_75t_(SL|L|R|SRAM)$")


def fail(message):
    print(f"check_vt: FAIL: {message}")
    sys.exit(1)


def default_lefs():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lefs = sorted(glob.glob(f"{flow_home}/platforms/asap7/lef/asap7sc7p5t_28_*_1x_*.lef"))
    if not lefs:
        fail(f"no cell LEF under {flow_home}/platforms/asap7/lef")
    return lefs


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path, errors="replace") as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = float(words[1]) * float(words[3].rstrip(";"))
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return sizes


# NETLIST READERS
def masters_from_verilog(path):
    text = Path(path).read_text(errors="replace")
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    counts = collections.Counter()
    for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|\w+)\s*\(", text, re.M | re.S):
        master = match.group(1)
        if master in ("module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"):
            continue
        counts[master] += 1
    return counts


def masters_from_def(path):
    counts = collections.Counter()
    inside = False
    with open(path, errors="replace") as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["COMPONENTS"]:
                inside = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif inside and len(words) >= 3 and words[0] == "-":
                counts[words[2]] += 1
    return counts


def masters_from_odb(path):
    with tempfile.TemporaryDirectory() as folder:
        script = Path(folder) / "masters.tcl"
        listing = Path(folder) / "masters.txt"
        script.write_text(
            f"read_db {{{path}}}\n"
            f"set out [open {{{listing}}} w]\n"
            "foreach inst [[ord::get_db_block] getInsts] {\n"
            "  puts $out [[$inst getMaster] getName]\n"
            "}\n"
            "close $out\n")
        result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1",
                                 str(script)], capture_output=True, text=True, timeout=600)
        if result.returncode != 0 or not listing.exists():
            fail(f"openroad could not read {path}:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
        return collections.Counter(listing.read_text().split())


def vt_of(master):
    for suffix, vt in VT_BY_SUFFIX.items():
        if master.endswith("_ASAP7_75t" + suffix):
            return vt
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="netlist (.v), database (.odb) or DEF (.def)")
    parser.add_argument("--lef", nargs="*", help="cell LEFs for areas (default: the kit's)")
    args = parser.parse_args()

    path = Path(args.design)
    if not path.is_file():
        fail(f"cannot read {path}")
    readers = {".v": masters_from_verilog, ".def": masters_from_def, ".odb": masters_from_odb}
    if path.suffix not in readers:
        fail(f"unknown design format {path.suffix}")
    counts = readers[path.suffix](path.resolve())
    if not counts:
        fail(f"no instances found in {path}")

    sizes = lef_sizes(args.lef or default_lefs())
    instances = collections.Counter()
    area = collections.Counter()
    logic_area = collections.Counter()
    slvt = collections.Counter()
    unknown = []
    for master, count in counts.items():
        vt = vt_of(master)
        if vt is None:
            if "_ASAP7_75t_" in master:
                unknown.append(master)
            continue
        if vt == "SLVT":
            slvt[master] += count
        if master not in sizes:
            fail(f"no LEF size for {master}")
        instances[vt] += count
        area[vt] += count * sizes[master]
        if not PHYSICAL_ONLY.match(master):
            logic_area[vt] += count * sizes[master]
    if unknown:
        fail(f"cells of no known VT: {' '.join(sorted(unknown)[:10])}")
    if not instances:
        fail(f"no standard cells in {path}")

    total = sum(area.values())
    others = sum(count for master, count in counts.items() if vt_of(master) is None)
    print(f"design {path}")
    print(f"{'VT':6} {'cells':>8} {'area_um2':>11} {'share':>7}")
    for vt in ("LVT", "RVT", "SLVT"):
        print(f"{vt:6} {instances[vt]:8d} {area[vt]:11.2f} {100 * area[vt] / total:6.1f}%")
    print(f"other instances (macros): {others}")
    print(f"LVT share of cell area: {100 * area['LVT'] / total:.1f}%")
    logic_total = sum(logic_area.values())
    if logic_total and logic_total < total:
        print(f"LVT share without filler, decap and tap cells: {100 * logic_area['LVT'] / logic_total:.1f}%"
              f" of {logic_total:.2f} um2")
    if slvt:
        listed = ", ".join(f"{master} x{count}" for master, count in slvt.most_common(10))
        fail(f"{sum(slvt.values())} SLVT instances: {listed}")
    print("check_vt: PASS, no SLVT instance")


if __name__ == "__main__":
    main()
