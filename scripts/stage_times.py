#!/usr/bin/env python3
import argparse
import os
import re
import sys

TIMING = re.compile(r"Elapsed time: (?:(\d+):)?(\d+):([\d.]+)\[h:\]min:sec\..*Peak memory: (\d+)KB")


def seconds(hours, minutes, rest):
    return int(hours or 0) * 3600 + int(minutes) * 60 + float(rest)


def clock(value):
    value = int(round(value))
    return "%d:%02d:%02d" % (value // 3600, value % 3600 // 60, value % 60)


def main():
    parser = argparse.ArgumentParser(description="Run time and peak memory of each flow step, from its log.")
    parser.add_argument("logs", help="the flow's log folder, for example build/flow/logs/asap7/mvf_fitter/base")
    args = parser.parse_args()

    # ORFS keeps a step's log as NAME.tmp.log until the step ends.
    names = sorted(name for name in os.listdir(args.logs) if name.endswith(".log"))
    if not names:
        sys.exit("stage_times: no logs in %s" % args.logs)

    rows = []
    missing = []
    for name in names:
        steps = []
        with open(os.path.join(args.logs, name), errors="replace") as log:
            for line in log:
                match = TIMING.search(line)
                if match:
                    steps.append((seconds(*match.groups()[:3]), int(match.group(4)) / 1024.0 / 1024.0))
        if not steps:
            missing.append(name)
            continue
        # A log holds one timing line for each tool call of its step.
        rows.append((name[:-len(".log")], sum(step[0] for step in steps), max(step[1] for step in steps)))

    width = max(len(name) for name in [row[0] for row in rows] + ["all steps"])
    rule = "%s  ========  ==========" % ("=" * width)
    print(rule)
    print("%-*s  time      peak (GiB)" % (width, "step"))
    print(rule)
    for name, elapsed, peak in rows:
        print("%-*s  %s  %10.1f" % (width, name, clock(elapsed), peak))
    print(rule)
    print("%-*s  %s  %10.1f" % (width, "all steps", clock(sum(row[1] for row in rows)), max(row[2] for row in rows)))
    print(rule)

    # A step that stopped or still runs has no timing line, and the sum would hide it.
    if missing:
        sys.exit("stage_times: no timing line in %s" % " ".join(missing))


if __name__ == "__main__":
    main()
