#!/usr/bin/env python3
import argparse
import concurrent.futures
import itertools
import os
import re
import shutil
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_shift as shift  # noqa: E402

CHAIN_COUNT = shift.CHAIN_COUNT
CheckError = shift.CheckError
CLOCKS = {"c": "clk_core", "r": "clk_rx"}
PATTERNS_MIN = 16                 # per capture clock
PROBE_GROUP = 64                  # pin references per $fwrite
RUN_RATE_MIN = 1.0                # shift cycles a second, below which a run times out
RUN_MARGIN = 600                  # s
REPORT_LINES = 20

BUFFER_MASTER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_[LR]$")
INVERTER_MASTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_[LR]$")
LATCH_MASTER = re.compile(r"^DLL\w*_ASAP7_75t_[LR]$")
AND_MASTER = re.compile(r"^AND2x\w*_ASAP7_75t_[LR]$")
MACRO_MASTER = re.compile(r"^fakeram7_\w+$")
INPUT = re.compile(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;")


class Design:
    def __init__(self, chunks, instances, assigns, buses, outputs):
        self.instances = instances
        self.names = []
        self.pins = []
        self.drivers = {}
        for index, instance in enumerate(instances):
            self.names.append(shift.INSTANCE.match(instance["text"]).group(4))
            connections = {}
            for pin, expression in shift.PIN.findall(instance["text"]):
                connections[pin] = shift.net_names(expression, buses)
                if pin not in outputs[instance["master"]]:
                    continue
                for net in connections[pin]:
                    if net in self.drivers:
                        raise CheckError("net %s has two drivers" % net)
                    self.drivers[net] = (index, pin)
            self.pins.append(connections)

        self.aliases = {}
        for target, source in assigns:
            targets = shift.net_names(target, buses)
            sources = shift.net_names(source, buses)
            if len(targets) == len(sources):
                self.aliases.update(zip(targets, sources))

        self.inputs = set()
        for chunk in chunks:
            if not isinstance(chunk, str):
                continue
            declaration = INPUT.match(chunk)
            if not declaration:
                continue
            if declaration.group(1) is None:
                self.inputs.add(declaration.group(3))
            else:
                high, low = int(declaration.group(1)), int(declaration.group(2))
                for bit in range(min(high, low), max(high, low) + 1):
                    self.inputs.add("%s[%d]" % (declaration.group(3), bit))

    def master(self, index):
        return self.instances[index]["master"]

    def pin_net(self, index, pin):
        nets = self.pins[index].get(pin, [])
        if len(nets) != 1:
            raise CheckError("%s %s has no single net on pin %s" % (self.master(index), self.names[index], pin))
        return nets[0]

    def trace(self, net, latches=False, test_gate=False):
        """Follow a net back through buffers, inverters and assigns to its source.

        Returns the source as (index, pin) of a cell or (None, port), the
        number of inversions on the way and the latches passed.
        """
        inversions = 0
        passed = []
        seen = set()
        while True:
            if net in seen:
                raise CheckError("loop through net %s" % net)
            seen.add(net)
            if net in self.aliases:
                net = self.aliases[net]
                continue
            if net not in self.drivers:
                if net in self.inputs:
                    return (None, net), inversions, passed
                raise CheckError("net %s has no driver" % net)
            index, pin = self.drivers[net]
            master = self.master(index)
            if BUFFER_MASTER.match(master):
                net = self.pin_net(index, "A")
            elif INVERTER_MASTER.match(master):
                inversions += 1
                net = self.pin_net(index, "A")
            elif latches and LATCH_MASTER.match(master):
                passed.append(index)
                net = self.pin_net(index, "D")
            elif test_gate and AND_MASTER.match(master):
                # The scan_out gate passes its chain while test_mode is 1.
                sides = [self.pin_net(index, side) for side in ("A", "B")]
                gating = [side for side in sides if self.trace(side)[0] == (None, "test_mode")]
                if len(gating) != 1:
                    raise CheckError("AND gate %s on a scan output is not gated by test_mode" % self.names[index])
                net = sides[1 - sides.index(gating[0])]
            else:
                return (index, pin), inversions, passed


def reference(name, pin):
    if name.startswith("\\"):
        return "dut.%s .%s" % (name, pin)
    return "dut.%s.%s" % (name, pin)


# CLOCKS
def clock_roots(design, cells):
    """The clock port and the clock gates in front of each cell's CLK pin."""
    known = {}

    def root_of(net):
        if net in known:
            return known[net]
        (index, pin), inversions, _ = design.trace(net)
        if index is None and pin in CLOCKS.values():
            found = (pin, (), inversions)
        elif index is not None and shift.CLOCK_GATE_MASTER.match(design.master(index)) and pin == "GCLK":
            clock, gates, more = root_of(design.pin_net(index, "CLK"))
            found = (clock, (index,) + gates, inversions + more)
        else:
            where = pin if index is None else "%s of %s" % (pin, design.names[index])
            raise CheckError("clock net %s traced to %s" % (net, where))
        known[net] = found
        return found

    roots = []
    for index in cells:
        clock, gates, inversions = root_of(design.pin_net(index, "CLK"))
        if inversions % 2:
            raise CheckError("%s gets an inverted %s" % (design.names[index], clock))
        roots.append((clock, gates))
    return roots


# CHAINS
def trace_chains(design, flops):
    """Each chain's flops from scan_in to scan_out, with the inversions of each hop."""
    previous = {}
    for index in flops:
        (source, pin), inversions, passed = design.trace(design.pin_net(index, "SI"), latches=True)
        if source is None and re.fullmatch(r"scan_in\[\d+\]", pin):
            previous[index] = (pin, inversions, passed)
        elif source is not None and shift.SCAN_MASTER.match(design.master(source)) and pin == "QN":
            previous[index] = (source, inversions, passed)
        else:
            where = pin if source is None else "%s of %s" % (pin, design.names[source])
            raise CheckError("SI of %s traced to %s" % (design.names[index], where))

    chains = []
    placed = set()
    for chain in range(CHAIN_COUNT):
        (last, pin), output_inversions, _ = design.trace("scan_out[%d]" % chain, test_gate=True)
        if last is None or last not in previous or pin != "QN":
            raise CheckError("scan_out[%d] is not driven by a scan flop's QN" % chain)
        cells = []
        hops = []
        latches = []
        cell = last
        while not isinstance(cell, str):
            if cell in placed:
                raise CheckError("%s is reached from two chains or twice in chain %d" % (design.names[cell], chain))
            placed.add(cell)
            source, inversions, passed = previous[cell]
            cells.append(cell)
            hops.append(inversions % 2)
            latches += [(len(cells), latch) for latch in passed]
            cell = source
        if cell != "scan_in[%d]" % chain:
            raise CheckError("chain ending at scan_out[%d] starts at %s" % (chain, cell))
        cells.reverse()
        hops.reverse()
        chains.append({"cells": cells, "hops": hops, "output": output_inversions % 2,
                       "latches": [(len(cells) - position, latch) for position, latch in latches]})
    if len(placed) != len(flops):
        raise CheckError("chains hold %d of %d scan flops" % (len(placed), len(flops)))
    return chains


# PROBES
def write_probes(path, design, flops, gates, netlist):
    lines = ["// Generated by scripts/scan_capture.py from %s" % netlist,
             "task automatic write_probes(input int trace);"]
    for tag, cells, pin in (("D", flops, "D"), ("I", flops, "SI"), ("Q", flops, "QN"), ("E", gates, "ENA")):
        lines.append('  $fwrite(trace, "%s ");' % tag)
        for start in range(0, len(cells), PROBE_GROUP):
            group = [reference(design.names[index], pin) for index in cells[start:start + PROBE_GROUP]]
            lines.append('  $fwrite(trace, "%%b", {%s});' % ", ".join(group))
        lines.append('  $fwrite(trace, "\\n");')
    lines.append("endtask")
    with open(path, "w") as probes:
        probes.write("\n".join(lines) + "\n")


# MODELS
def evaluate(operator, values):
    """One kit primitive in three-valued logic, with z taken as x."""
    if operator == "buf":
        return values[0]
    if operator in ("not", "nand", "nor", "xnor"):
        positive = evaluate({"not": "buf", "nand": "and", "nor": "or", "xnor": "xor"}[operator], values)
        return {"0": "1", "1": "0"}.get(positive, "x")
    if operator == "and":
        return "0" if "0" in values else "1" if set(values) == {"1"} else "x"
    if operator == "or":
        return "1" if "1" in values else "0" if set(values) == {"0"} else "x"
    if operator == "xor":
        return "x" if set(values) - set("01") else str(values.count("1") % 2)
    raise CheckError("primitive %s has no evaluation" % operator)


def table_models(path, folder):
    """A copy of a combinational model file with one table primitive for each cell output."""
    with open(path) as kit_file:
        text = kit_file.read()
    modules = []
    for module in re.finditer(r"^module\s+(\w+)\s*\(([^)]*)\);(.*?)^endmodule", text, re.M | re.S):
        name, ports, body = module.groups()
        declared = {"input": [], "output": []}
        for kind, names in re.findall(r"^\s*(input|output)\s+([^;]*);", body, re.M):
            declared[kind] += [port.strip() for port in names.split(",")]
        inputs, outputs = declared["input"], declared["output"]
        function = body.split("// Function")[-1].split("// Timing")[0]
        statements = [line.strip() for line in function.splitlines() if line.strip() and not line.strip().startswith("wire")]
        gates = [re.fullmatch(r"(and|or|not|buf|nand|nor|xor|xnor)\s*\(([^)]*)\);", line) for line in statements]

        # Tie cells and anything that is not a plain gate network keep their
        # own model.
        if not inputs or not outputs or len(inputs) > 9 or not gates or None in gates:
            modules.append("`celldefine\n%s\n`endcelldefine" % module.group(0))
            continue

        network = [(gate.group(1), [net.strip() for net in gate.group(2).split(",")]) for gate in gates]
        rows = {output: [] for output in outputs}
        for values in itertools.product("01x", repeat=len(inputs)):
            nets = dict(zip(inputs, values))
            pending = network
            while pending:
                waiting = [gate for gate in pending if not all(net in nets for net in gate[1][1:])]
                if len(waiting) == len(pending):
                    raise CheckError("gate network of %s in %s does not resolve" % (name, path))
                for operator, nets_of_gate in pending:
                    if (operator, nets_of_gate) not in waiting:
                        nets[nets_of_gate[0]] = evaluate(operator, [nets[net] for net in nets_of_gate[1:]])
                pending = waiting
            for output in outputs:
                if output not in nets:
                    raise CheckError("%s in %s does not drive %s" % (name, path, output))
                rows[output].append("    %s : %s;" % (" ".join(values), nets[output]))
        instances = []
        for output in outputs:
            table = "%s_%s_table" % (name, output)
            modules.append("primitive %s (%s, %s);\n  output %s;\n  input %s;\n  table\n%s\n  endtable\nendprimitive"
                           % (table, output, ", ".join(inputs), output, ", ".join(inputs), "\n".join(rows[output])))
            instances.append("  %s (%s, %s);" % (table, output, ", ".join(inputs)))
        modules.append("`celldefine\nmodule %s (%s);\n  output %s;\n  input %s;\n%s\nendmodule\n`endcelldefine"
                       % (name, ports.strip(), ", ".join(outputs), ", ".join(inputs), "\n".join(instances)))
    if not modules:
        raise CheckError("no cell model found in %s" % path)
    copy_path = os.path.join(folder, "table_" + os.path.basename(path))
    with open(copy_path, "w") as copy:
        copy.write("`timescale 1ns/10ps\n" + "\n\n".join(modules) + "\n")
    return copy_path


def fast_models(models, folder):
    """Model copies that give the same values at every cell pin in fewer events."""
    fast = []
    for path in models:
        name = os.path.basename(path)
        if name in shift.KIT_CELLS:
            fast.append(table_models(path, folder))
        elif name == "sequential_models.v":

            # The gates that feed only the timing checks still switch in
            # simulation, so the copy leaves them out.
            with open(path) as model:
                text = model.read()
            text, count = re.subn(r"(^\s*// Additional timing gates\n).*?(?=^\s*specify\b)", r"\1", text,
                                  flags=re.M | re.S)
            if count == 0:
                raise CheckError("no timing gates found in %s" % path)
            copy_path = os.path.join(folder, "fast_" + name)
            with open(copy_path, "w") as copy:
                copy.write(text)
            fast.append(copy_path)
        else:
            fast.append(path)
    return fast


# SIMULATION
def compile_bench(output, bench, netlist, models):
    image = os.path.join(output, "scan_capture.vvp")
    if os.path.exists(image):
        os.remove(image)
    log = os.path.join(output, "compile.log")
    status = shift.run(["iverilog", "-g2012", "-I", output, "-o", image, "-s", "scan_capture_tb", bench, netlist]
                       + models, log, shift.COMPILE_TIMEOUT)
    if status != 0 or not os.path.isfile(image):
        raise CheckError("compile failed with status %d, see %s" % (status, log))
    return image


def simulate(image, folder, order, length, seed):
    os.makedirs(folder, exist_ok=True)
    trace = os.path.join(folder, "trace.txt")
    if os.path.exists(trace):
        os.remove(trace)
    log = os.path.join(folder, "simulate.log")
    cycles = (len(order) + 1) * length
    status = shift.run(["vvp", "-n", image, "+length=%d" % length, "+order=%s" % order, "+seed=%d" % seed,
                        "+trace=%s" % trace], log, int(cycles / RUN_RATE_MIN) + RUN_MARGIN)
    with open(log) as simulation:
        text = simulation.read()
    if status != 0 or re.search(r"VVP ERROR|internal error|SCAN_CAPTURE ERROR", text):
        raise CheckError("simulator failed with status %d, see %s" % (status, log))
    if "SCAN_CAPTURE DONE %d patterns %d cycles" % (len(order), cycles) not in text:
        raise CheckError("simulation ended early, see %s" % log)
    return trace


# TRACE
def read_trace(path, order, length, flop_count, gate_count):
    """Shift lines and capture samples in the order of the trace."""
    events = []
    widths = {"D": flop_count, "I": flop_count, "Q": flop_count, "E": gate_count}
    with open(path) as trace:
        lines = trace.read().splitlines()
    cycle = 0
    pattern = 0
    position = 0
    while position < len(lines):
        fields = lines[position].split()
        position += 1
        if len(fields) == 4 and fields[0] == "S" and fields[1] == str(cycle) \
                and len(fields[2]) == CHAIN_COUNT and len(fields[3]) == CHAIN_COUNT:
            if set(fields[2]) - set("01"):
                raise CheckError("scan_in is not driven in cycle %d of %s" % (cycle, path))
            events.append(("S", [int(fields[2][CHAIN_COUNT - 1 - chain]) for chain in range(CHAIN_COUNT)],
                           [fields[3][CHAIN_COUNT - 1 - chain].lower() for chain in range(CHAIN_COUNT)]))
            cycle += 1
            continue
        if len(fields) == 3 and fields[0] == "C" and pattern < len(order) and fields[1] == str(pattern) \
                and fields[2] == CLOCKS[order[pattern]] and cycle == (pattern + 1) * length:
            samples = {}
            for tag in "DIQE":
                sample = lines[position].split() if position < len(lines) else []
                position += 1
                if len(sample) != 2 or sample[0] != tag or len(sample[1]) != widths[tag]:
                    raise CheckError("%s line of capture %d in %s is malformed" % (tag, pattern, path))
                samples[tag] = sample[1].lower()
            events.append(("C", fields[2], samples))
            pattern += 1
            continue
        raise CheckError("line %d of %s is malformed" % (position, path))
    if pattern != len(order) or cycle != (len(order) + 1) * length:
        raise CheckError("%s holds %d of %d captures and %d of %d cycles"
                         % (path, pattern, len(order), cycle, (len(order) + 1) * length))
    return events


# CHECK
def check_job(events, job, chains, flops, roots, masked, gate_position, names):
    """Replay the chains on the traced scan_in bits and compare every scan_out bit."""
    result = {"mismatches": [], "unknown": [], "load": [], "compared": 0, "expected": 0,
              "differs": set(), "captured": set(), "seen": set(), "gate_shut": set(), "gate_seen": set()}
    lengths = [len(chain["cells"]) for chain in chains]
    toggles = []
    for chain in chains:
        mask = 0
        for cell, hop in enumerate(chain["hops"]):
            mask |= (1 ^ hop) << cell
        toggles.append(mask)
    full = [(1 << length) - 1 for length in lengths]
    values = [0] * CHAIN_COUNT
    unknown = list(full)
    owner = []
    offset = 0
    for length in lengths:
        owner.append(range(offset, offset + length))
        offset += length
    since = None
    pattern = -1

    for event in events:
        if event[0] == "S":
            _, scan_in, scan_out = event
            for chain in range(CHAIN_COUNT):
                top = lengths[chain] - 1
                unloading = since is not None and since < lengths[chain]
                if not (unknown[chain] >> top) & 1:
                    expected = str(((values[chain] >> top) & 1) ^ chains[chain]["output"])
                    if scan_out[chain] != expected:
                        if unloading:
                            where = "unload cycle %d, %s" % (since, names[flops[owner[chain][top - since]]])
                        else:
                            where = "bit of the load"
                        result["mismatches"].append("job %d pattern %d chain %d %s: %s, expected %s"
                                                    % (job, pattern, chain, where, scan_out[chain], expected))
                    elif unloading:
                        result["compared"] += 1
                values[chain] = (((values[chain] << 1) | scan_in[chain]) ^ toggles[chain]) & full[chain]
                unknown[chain] = (unknown[chain] << 1) & full[chain]
            since = None if since is None else since + 1
            continue

        _, clock, samples = event
        pattern += 1
        since = 0
        for chain in range(CHAIN_COUNT):
            if unknown[chain]:
                raise CheckError("chain %d is not loaded before capture %d of job %d" % (chain, pattern, job))
            bits = [(values[chain] >> cell) & 1 for cell in range(lengths[chain])]
            for cell, position in enumerate(owner[chain]):
                loaded = bits[cell]
                if samples["Q"][position] != str(loaded):
                    result["load"].append("job %d pattern %d %s: QN %s, chain model %d"
                                          % (job, pattern, names[flops[position]], samples["Q"][position], loaded))
                if roots[position][0] != clock:
                    result["expected"] += 1
                    continue
                if position in masked:
                    unknown[chain] |= 1 << cell
                    continue
                result["expected"] += 1
                data = samples["D"][position]
                scan = samples["I"][position]
                gates = roots[position][1]
                enables = [samples["E"][gate_position[gate]] for gate in gates]
                if data in "01" and scan in "01" and data != scan:
                    result["differs"].add(position)

                # A stuck SE shows only where the flop captures and D differs
                # from SI, and a stuck gate SE only where that gate alone is
                # shut and the flop would change.
                shut = [gate for gate, enable in zip(gates, enables) if enable == "0"]
                result["gate_shut"].update(shut)
                if shut:
                    if len(shut) == 1 and enables.count("1") == len(enables) - 1 \
                            and data in "01" and 1 ^ int(data) != loaded:
                        result["gate_seen"].add(shut[0])
                    continue
                open_gates = enables.count("1") == len(enables)
                if data in "01" and (open_gates or 1 ^ int(data) == loaded):
                    bits[cell] = 1 ^ int(data)
                    if open_gates:
                        result["captured"].add(position)
                        if scan in "01" and data != scan:
                            result["seen"].add(position)
                else:
                    result["unknown"].append("job %d pattern %d %s: D %s, ENA %s"
                                             % (job, pattern, names[flops[position]], data, "".join(enables) or "-"))
            values[chain] = sum(bit << cell for cell, bit in enumerate(bits))
    return result


def check(arguments):
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    bench = os.path.join(root, "tests", "scan_capture", "scan_capture_tb.sv")
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog")
    output = os.path.abspath(arguments.output)
    start = time.time()

    # TOOLS AND FILES
    if arguments.patterns < 1 or arguments.jobs < 1 or arguments.seed < 0:
        raise CheckError("--patterns and --jobs must be positive and --seed not negative")
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise CheckError("%s not found" % tool)
    for path in (arguments.netlist, bench):
        if not os.path.isfile(path):
            raise CheckError("missing %s" % path)
    os.makedirs(output, exist_ok=True)

    # NETLIST AND MODELS
    chunks, instances, assigns, buses, dropped = shift.read_netlist(arguments.netlist)
    shift.check_header(chunks)
    masters = {}
    for instance in instances:
        masters[instance["master"]] = masters.get(instance["master"], 0) + 1
    models, outputs = shift.prepare_models(kit, output, masters)
    if not arguments.kit_models:
        models = fast_models(models, output)
    design = Design(chunks, instances, assigns, buses, outputs)
    scan_flops = [index for index, instance in enumerate(instances) if shift.SCAN_MASTER.match(instance["master"])]
    gates = [index for index, instance in enumerate(instances)
             if shift.CLOCK_GATE_MASTER.match(instance["master"])]
    print("scan_capture: %s, %d cells, %d scan flops, %d clock gates, %d physical-only cells dropped"
          % (arguments.netlist, len(instances), len(scan_flops), len(gates), dropped))

    # STRUCTURE
    chains = trace_chains(design, scan_flops)
    flops = [index for chain in chains for index in chain["cells"]]
    roots = clock_roots(design, flops)
    gate_roots = clock_roots(design, gates)
    gate_position = {gate: position for position, gate in enumerate(gates)}
    lengths = [len(chain["cells"]) for chain in chains]
    length = max(lengths)
    for chain, description in enumerate(chains):
        domains = [roots[position][0] for position in range(sum(lengths[:chain]), sum(lengths[:chain + 1]))]
        counts = ", ".join("%d %s" % (domains.count(clock), clock) for clock in CLOCKS.values()
                           if clock in domains)
        extras = []
        if sum(description["hops"]) or description["output"]:
            extras.append("%d inverting hops" % (sum(description["hops"]) + description["output"]))
        for cell, latch in description["latches"]:
            extras.append("latch %s before cell %d" % (design.names[latch], cell))
        print("scan_capture: chain %2d, %d flops (%s)%s"
              % (chain, lengths[chain], counts, "".join(", " + extra for extra in extras)))
    for clock in CLOCKS.values():
        print("scan_capture: %s clocks %d scan flops, %d of them behind %d clock gates"
              % (clock, sum(root[0] == clock for root in roots),
                 sum(root[0] == clock and bool(root[1]) for root in roots),
                 sum(root[0] == clock for root in gate_roots)))

    # Registers that load a macro output directly are masked, because the
    # kit's SRAM models drive X once their contents are unknown.
    masked = set()
    for position, index in enumerate(flops):
        nets = design.pins[index].get("D", [])
        if len(nets) != 1:
            continue
        (source, _), _, _ = design.trace(nets[0])
        if source is not None and MACRO_MASTER.match(design.master(source)):
            masked.add(position)
    print("scan_capture: %d flops masked, which load an SRAM macro output" % len(masked))

    # PATTERNS
    order = "c" * arguments.patterns + "r" * arguments.patterns
    jobs = min(arguments.jobs, len(order))
    shares = []
    first = 0
    for job in range(jobs):
        last = first + (len(order) - first) // (jobs - job)
        shares.append(order[first:last])
        first = last
    print("scan_capture: %d patterns per clock in %d runs of %d to %d patterns, %d shift cycles each load"
          % (arguments.patterns, jobs, min(map(len, shares)), max(map(len, shares)), length))

    # SIMULATE
    netlist = os.path.join(output, "netlist.v")
    shift.write_netlist(netlist, chunks, instances, None)
    write_probes(os.path.join(output, "scan_capture_probes.svh"), design, flops, gates, arguments.netlist)
    image = compile_bench(output, bench, netlist, models)
    print("scan_capture: compiled in %.0f s" % (time.time() - start))
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = [pool.submit(simulate, image, os.path.join(output, "job%d" % job), share, length,
                               arguments.seed * 256 + job)
                   for job, share in enumerate(shares)]
        traces = [future.result() for future in futures]
    print("scan_capture: simulated in %.0f s" % (time.time() - start))

    # CHECK
    names = design.names
    results = []
    for job, (share, trace) in enumerate(zip(shares, traces)):
        events = read_trace(trace, share, length, len(flops), len(gates))
        results.append(check_job(events, job, chains, flops, roots, masked, gate_position, names))

    # OBSERVABILITY
    def union(key):
        return set().union(*(result[key] for result in results))

    differs = union("differs")
    captured = union("captured")
    seen = union("seen")
    gate_shut = union("gate_shut")
    gate_seen = union("gate_seen")
    listing = os.path.join(output, "se_unobserved.txt")
    counts = {}
    with open(listing, "w") as report:
        for position in range(len(flops)):
            if position in seen:
                continue
            if position in masked:
                reason = "masked"
            elif position not in differs:
                reason = "D equal to SI in every pattern"
            elif position not in captured:
                reason = "clock gate shut in every pattern"
            else:
                reason = "D different from SI only while the clock gate was shut"
            counts[reason] = counts.get(reason, 0) + 1
            report.write("flop %s %s: %s\n" % (names[flops[position]], roots[position][0], reason))
        for gate in gates:
            if gate in gate_seen:
                continue
            if gate in gate_shut:
                reason = "shut only where no flop behind it would change"
            else:
                reason = "ENA 1 in every pattern"
            counts["gate"] = counts.get("gate", 0) + 1
            report.write("gate %s %s: %s\n" % (names[gate], gate_roots[gate_position[gate]][0], reason))
    print("scan_capture: %d scan flops never had D different from SI in a pattern of their clock, "
          "%d more only while their clock gate was shut, %d masked"
          % (counts.get("D equal to SI in every pattern", 0),
             counts.get("clock gate shut in every pattern", 0)
             + counts.get("D different from SI only while the clock gate was shut", 0), counts.get("masked", 0)))
    print("scan_capture: a stuck SE would go unseen at these flops and at %d of %d clock gates, listed in %s"
          % (counts.get("gate", 0), len(gates), listing))

    # VERDICT
    failures = []
    for key, text in (("mismatches", "scan_out mismatches"), ("unknown", "flops with an unknown expected value"),
                      ("load", "loaded bits that differ from the traced chains")):
        path = os.path.join(output, "%s.txt" % key)
        if os.path.exists(path):
            os.remove(path)
        found = [line for result in results for line in result[key]]
        if not found:
            continue
        failures.append("%d %s" % (len(found), text))
        with open(path, "w") as report:
            report.write("\n".join(found) + "\n")
        for line in found[:REPORT_LINES]:
            print("scan_capture: %s" % line)
        print("scan_capture: %d %s, listed in %s" % (len(found), text, path))
    compared = sum(result["compared"] for result in results)
    expected = sum(result["expected"] for result in results)
    if not failures and compared != expected:
        failures.append("%d of %d unloaded bits compared" % (compared, expected))

    elapsed = time.time() - start
    if failures:
        print("SCAN_CAPTURE FAIL: %s, %.0f s" % ("; ".join(failures), elapsed))
        return 1
    below = " (below the %d of the specification)" % PATTERNS_MIN if arguments.patterns < PATTERNS_MIN else ""
    masked_clocks = sorted({roots[position][0] for position in masked})
    print("SCAN_CAPTURE PASS: %d patterns per clock%s, %d scan flops, %d masked after %s captures, "
          "%d unloaded bits compared, 0 mismatches, %.0f s"
          % (arguments.patterns, below, len(flops), len(masked), " and ".join(masked_clocks) or "no",
             compared, elapsed))
    return 0



def main():
    parser = argparse.ArgumentParser(description="Scan capture simulation of a %s netlist." % shift.TOP)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--jobs", type=int, default=4, help="parallel runs, each with its own share of patterns")
    parser.add_argument("--patterns", type=int, default=PATTERNS_MIN, help="patterns per capture clock")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--kit-models", action="store_true", help="simulate the kit's cell models unchanged")
    arguments = parser.parse_args()

    try:
        return check(arguments)
    except (CheckError, OSError) as error:
        print("SCAN_CAPTURE FAIL: %s" % error)
    except Exception as error:
        print("SCAN_CAPTURE FAIL: %s in the check: %s" % (type(error).__name__, error))
    return 1


if __name__ == "__main__":
    sys.exit(main())
