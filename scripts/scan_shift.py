#!/usr/bin/env python3
import argparse
import concurrent.futures
import math
import os
import re
import shutil
import subprocess
import sys
import time

CHAIN_COUNT = 12
TOP = "mvf_fitter"
TOP_PORTS = ["clk_core", "clk_rx", "rst_core_n", "rst_rx_n", "rx_valid", "rx_data",
             "out_valid", "out_data", "out_ready", "test_mode", "scan_en", "scan_in", "scan_out"]
WINDOW_MIN = 200
LENGTH_MARGIN = 64                # shift beyond the expected longest chain
CLOCK_TO_OUTPUT = "0.05"          # ns, on every sequential model
COMPILE_TIMEOUT = 600
RUN_TIMEOUT = 3600

SCAN_MASTER = re.compile(r"^SDF[HL]x\w+_ASAP7_75t_[LR]$")
SEQUENTIAL_MASTER = re.compile(r"^(SDF|DFF|DLL|DHL)\w*_ASAP7_75t_[LR]$")
CLOCK_GATE_MASTER = re.compile(r"^ICGx\w+_ASAP7_75t_[LR]$")
PHYSICAL_MASTER = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*$")
INSTANCE = re.compile(r"^(\s*)([A-Za-z_][\w$]*)(\s+)(\\\S+|[A-Za-z_][\w$]*)(\s*\()")
PIN = re.compile(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)")
NET_TOKEN = re.compile(r"\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\\\S+\s*(?:\[\d+\])?|[A-Za-z_][\w$]*(?:\s*\[\d+\])?")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
KIT_CELLS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
             "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]
KIT_SEQUENTIAL = "asap7sc7p5t_SEQ_RVT_TT_220101.v"
KIT_MACROS = ["fakeram7_256x34.v", "fakeram7_256x32.v"]


class CheckError(Exception):
    pass


def masked_pin(master):
    """The input that SE at 1 masks, a scan flop's D or a clock gate's ENA."""
    if SCAN_MASTER.match(master):
        return "D"
    if CLOCK_GATE_MASTER.match(master):
        return "ENA"
    return None


def read_netlist(source):
    """Split the netlist into text chunks and instances with their pin nets."""
    chunks = []
    instances = []
    assigns = []
    buses = {}
    dropped = 0
    statement = None
    skipping = False
    with open(source) as netlist:
        for line in netlist:
            if skipping:
                skipping = ");" not in line
                continue
            if statement is not None:
                statement.append(line)
                if ");" in line:
                    instances[-1]["text"] = "".join(statement)
                    statement = None
                continue
            match = INSTANCE.match(line)
            if match and match.group(2) not in KEYWORDS:
                master = match.group(2)

                # Drop physical-only cells, which have no function and no model.
                if PHYSICAL_MASTER.match(master):
                    dropped += 1
                    skipping = ");" not in line
                    continue

                chunks.append(len(instances))
                instances.append({"master": master, "text": line})
                if ");" not in line:
                    statement = [line]
                continue
            declaration = re.match(r"\s*(input|output|inout|wire)\s*\[(\d+):(\d+)\]\s*(\S+)\s*;", line)
            if declaration:
                buses[declaration.group(4)] = (int(declaration.group(2)), int(declaration.group(3)))
            assign = re.match(r"\s*assign\s+(.*?)\s*=\s*(.*?)\s*;", line)
            if assign:
                assigns.append((assign.group(1), assign.group(2)))
            chunks.append(line)
    if statement is not None or skipping:
        raise CheckError("netlist ends inside an instance")
    return chunks, instances, assigns, buses, dropped


def net_names(expression, buses):
    """Net names in a connection, with a whole bus expanded to its bits."""
    names = []
    for token in NET_TOKEN.findall(expression):
        if token[0].isdigit():
            continue
        token = re.sub(r"\s+", "", token)
        if token in buses:
            high, low = buses[token]
            names += ["%s[%d]" % (token, bit) for bit in range(min(high, low), max(high, low) + 1)]
        else:
            names.append(token)
    return names


def connection_graph(instances, assigns, buses, outputs):
    """Drivers of each net and the input nets of each cell, leaving out masked pins."""
    drivers = {}
    loads = []
    for index, instance in enumerate(instances):
        inputs = []
        for pin, expression in PIN.findall(instance["text"]):
            if pin in outputs[instance["master"]]:
                for net in net_names(expression, buses):
                    drivers.setdefault(net, []).append(index)
            elif pin != masked_pin(instance["master"]):
                inputs += net_names(expression, buses)
        loads.append(inputs)
    for target, source in assigns:
        for net in net_names(target, buses):
            drivers.setdefault(net, []).append(len(loads))
        loads.append(net_names(source, buses))
    return drivers, loads


def fan_in(drivers, loads, nets, instance_count):
    kept = set()
    pending = list(nets)
    seen = set(pending)
    while pending:
        net = pending.pop()
        for index in drivers.get(net, []):
            if index in kept:
                continue
            kept.add(index)
            for load in loads[index]:
                if load not in seen:
                    seen.add(load)
                    pending.append(load)
    return {index for index in kept if index < instance_count}


def write_netlist(target, chunks, instances, kept):
    with open(target, "w") as copy:
        for chunk in chunks:
            if isinstance(chunk, str):
                copy.write(chunk)
                continue
            if kept is not None and chunk not in kept:
                continue
            master = instances[chunk]["master"]
            text = instances[chunk]["text"]

            # The kit ships RVT models only. An LVT cell has the same
            # function as its RVT twin, so the copy names the RVT model.
            if master.endswith("_ASAP7_75t_L"):
                text = text.replace(master, master[:-1] + "R", 1)

            # With SE at 1 a scan flop ignores D and a clock gate ENA. Driving
            # these pins with X makes a cell whose SE is not 1 put X into its
            # chain, which fails it.
            pin = masked_pin(master)
            if kept is not None and pin:
                text, count = re.subn(r"\.%s\s*\((?:\\\S+\s|[^()])*\)" % pin, ".%s(1'bx)" % pin, text)
                if count != 1:
                    raise CheckError("%s without one %s pin: %s" % (master, pin, text.strip()))
            copy.write(text)


def check_header(chunks):
    header = ""
    for chunk in chunks:
        if not isinstance(chunk, str) or len(header) > 100000:
            break
        header += chunk
    module = re.search(r"\bmodule\s+(\w+)\s*\(([^)]*)\)", header)
    if not module or module.group(1) != TOP:
        raise CheckError("netlist does not start with module %s" % TOP)
    ports = set(re.findall(r"\w+", module.group(2)))
    missing = [port for port in TOP_PORTS if port not in ports]
    if missing:
        raise CheckError("module %s lacks ports %s" % (TOP, " ".join(missing)))
    for bus, width in (("scan_in", CHAIN_COUNT), ("scan_out", CHAIN_COUNT)):
        if not re.search(r"\b(input|output)\s+\[%d:0\]\s+%s\s*;" % (width - 1, bus), header):
            raise CheckError("%s is not %d bits wide" % (bus, width))


def prepare_models(kit, folder, masters):
    """Write model copies and return the list of model files."""
    stdcell = os.path.join(kit, "stdcell")
    files = []
    for name in KIT_CELLS + [KIT_SEQUENTIAL] + KIT_MACROS:
        path = os.path.join(stdcell if name.startswith("asap7") else kit, name)
        if not os.path.isfile(path):
            raise CheckError("missing model %s" % path)
        files.append(path)

    # The netlist has no delays, but the clock reaches flops through clock
    # gates and buffers that are zero-delay gates several events deep. A flop
    # output that changed in the same time step as the edge could then race
    # into a flop clocked later in that step, so the copy gives every
    # sequential output a clock-to-output delay.
    with open(files[len(KIT_CELLS)]) as kit_file:
        text = kit_file.read()
    text, count = re.subn(r"^(\s*)buf \((QN?), ", r"\1buf #%s (\2, " % CLOCK_TO_OUTPUT, text, flags=re.M)
    if count == 0:
        raise CheckError("no output buffer found in %s" % KIT_SEQUENTIAL)
    sequential = os.path.join(folder, "sequential_models.v")
    with open(sequential, "w") as copy:
        copy.write(text)
    files[len(KIT_CELLS)] = sequential

    # Icarus cannot parse the edge path in the macro models' timing
    # placeholder block, so the copies leave that block out.
    for index in range(len(KIT_CELLS) + 1, len(files)):
        with open(files[index]) as kit_file:
            text = kit_file.read()
        text, count = re.subn(r"^\s*specify\b.*?^\s*endspecify\b", "", text, flags=re.M | re.S)
        if count != 1:
            raise CheckError("no timing block found in %s" % files[index])
        copy_path = os.path.join(folder, os.path.basename(files[index]))
        with open(copy_path, "w") as copy:
            copy.write(text)
        files[index] = copy_path

    # Every master needs a model, and every sequential one its delay.
    defined = {}
    for path in files:
        with open(path) as model:
            body = model.read()
        for module in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", body, re.M | re.S):
            defined[module.group(1)] = module.group(2)
    outputs = {}
    for master in masters:
        model = master[:-1] + "R" if master.endswith("_ASAP7_75t_L") else master
        if model not in defined:
            raise CheckError("no model for %s" % master)
        if SEQUENTIAL_MASTER.match(master) and "buf #%s" % CLOCK_TO_OUTPUT not in defined[model]:
            raise CheckError("model %s has no clock-to-output delay" % model)
        outputs[master] = set()
        for declaration in re.findall(r"\boutput\b([^;]*);", defined[model]):
            names = re.findall(r"[A-Za-z_]\w*", re.sub(r"\[.*?\]", "", declaration))
            outputs[master] |= set(names) - {"reg", "wire", "logic"}
        if not outputs[master]:
            raise CheckError("model %s has no output" % model)
    return files, outputs


def run(command, log, timeout):
    with open(log, "w") as output:
        try:
            return subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            raise CheckError("%s timed out after %d s, see %s" % (command[0], timeout, log))


def simulate(folder, bench, netlist, models, cycles, seed):
    """Compile and run one netlist copy and return its trace file."""
    image = os.path.join(folder, "scan_shift.vvp")
    log = os.path.join(folder, "compile.log")
    status = run(["iverilog", "-g2012", "-o", image, "-s", "scan_shift_tb", bench, netlist] + models,
                 log, COMPILE_TIMEOUT)
    if status != 0 or not os.path.isfile(image):
        raise CheckError("compile failed with status %d, see %s" % (status, log))

    trace = os.path.join(folder, "trace.txt")
    log = os.path.join(folder, "simulate.log")
    status = run(["vvp", "-n", image, "+cycles=%d" % cycles, "+seed=%d" % seed, "+trace=%s" % trace],
                 log, RUN_TIMEOUT)
    with open(log) as simulation:
        text = simulation.read()
    if status != 0 or re.search(r"VVP ERROR|internal error|SCAN_SHIFT ERROR", text):
        raise CheckError("simulator failed with status %d, see %s" % (status, log))
    if "SCAN_SHIFT DONE %d cycles" % cycles not in text:
        raise CheckError("simulation ended early, see %s" % log)
    return trace


def read_trace(path, cycles):
    """Per-chain bit lists of scan_in and scan_out, chain 0 first."""
    inputs = [[] for _ in range(CHAIN_COUNT)]
    outputs = [[] for _ in range(CHAIN_COUNT)]
    with open(path) as trace:
        for expected, line in enumerate(trace):
            fields = line.split()
            if len(fields) != 3 or fields[0] != str(expected) \
                    or len(fields[1]) != CHAIN_COUNT or len(fields[2]) != CHAIN_COUNT:
                raise CheckError("trace line %d of %s is malformed" % (expected + 1, path))
            if set(fields[1]) - set("01"):
                raise CheckError("scan_in is not driven in cycle %d" % expected)
            for chain in range(CHAIN_COUNT):
                inputs[chain].append(fields[1][CHAIN_COUNT - 1 - chain])
                outputs[chain].append(fields[2][CHAIN_COUNT - 1 - chain].lower())
    if len(inputs[0]) != cycles:
        raise CheckError("%s holds %d of %d cycles" % (path, len(inputs[0]), cycles))
    return inputs, outputs


def bits_to_int(bits):
    """Pack a 0/1 list into an integer with cycle t at bit t."""
    return int("".join(reversed(bits)), 2)


def matches(output_window, source, delay, first, mask):
    """Polarities under which the window equals the source delayed by delay cycles."""
    delayed = (source >> (first - delay)) & mask
    found = []
    if output_window == delayed:
        found.append("true")
    if output_window == delayed ^ mask:
        found.append("inverted")
    return found


def analyse(inputs, outputs, cycles, window, scan_flops):
    first = cycles - window
    mask = (1 << window) - 1
    sources = [bits_to_int(bits) for bits in inputs]
    results = []
    for chain in range(CHAIN_COUNT):
        result = {"chain": chain, "length": None, "polarity": "-", "faults": []}
        results.append(result)
        tail = outputs[chain][first:]
        unknown = [first + index for index, bit in enumerate(tail) if bit not in "01"]
        if unknown:
            result["faults"].append("scan_out is %s in cycle %d of the window"
                                    % (outputs[chain][unknown[0]], unknown[0]))
            continue
        output_window = bits_to_int(tail)
        if output_window in (0, mask):
            result["faults"].append("scan_out stuck at %d over the window" % (output_window & 1))

        # OWN SEQUENCE
        found = [(delay, polarity) for delay in range(first + 1)
                 for polarity in matches(output_window, sources[chain], delay, first, mask)]
        if len(found) == 1:
            length, polarity = found[0]
            result["length"] = length
            result["polarity"] = polarity

            # Every scan flop inverts through QN. The lockup latch passes its
            # bit while clk_rx is low, before the next rising edge, and neither
            # it nor the scan_out gate inverts or adds a cycle.
            expected = "inverted" if length % 2 else "true"
            if polarity != expected:
                result["faults"].append("%s polarity after %d inverting stages" % (polarity, length))
            later = [cycle for cycle in range(length, first) if outputs[chain][cycle] not in "01"]
            if later:
                result["faults"].append("scan_out is %s in cycle %d after the fill"
                                        % (outputs[chain][later[0]], later[0]))
        elif found:
            result["faults"].append("own input found at %d delays" % len(found))
        else:
            result["faults"].append("own input not found at any delay from 0 to %d" % first)

        # OTHER CHAINS
        for other in range(CHAIN_COUNT):
            if other == chain:
                continue
            for delay in range(first + 1):
                if matches(output_window, sources[other], delay, first, mask):
                    result["faults"].append("carries the input of chain %d at delay %d" % (other, delay))
                    break

    # BALANCE AND FLOP COUNT
    summary = []
    lengths = [result["length"] for result in results if result["length"] is not None]
    if len(lengths) == CHAIN_COUNT:
        if max(lengths) - min(lengths) > 1:
            summary.append("chains from %d to %d flops" % (min(lengths), max(lengths)))
        if sum(lengths) != scan_flops:
            summary.append("chains hold %d flops, the netlist %d scan flops" % (sum(lengths), scan_flops))
    return results, summary


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of every chain of a %s netlist." % TOP)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--window", type=int, default=256, help="compared cycles after the fill")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--full", action="store_true", help="simulate every cell in one run")
    parser.add_argument("--jobs", type=int, default=4, choices=range(1, CHAIN_COUNT + 1), metavar="1..12",
                        help="parallel runs, each with its own group of chains")
    arguments = parser.parse_args()

    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    bench = os.path.join(root, "tests", "scan_shift", "scan_shift_tb.sv")
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog")
    output = os.path.abspath(arguments.output)
    start = time.time()

    try:
        # TOOLS AND FILES
        if arguments.window < WINDOW_MIN:
            raise CheckError("window of %d cycles is below %d" % (arguments.window, WINDOW_MIN))
        for tool in ("iverilog", "vvp"):
            if shutil.which(tool) is None:
                raise CheckError("%s not found" % tool)
        for path in (arguments.netlist, bench):
            if not os.path.isfile(path):
                raise CheckError("missing %s" % path)
        os.makedirs(output, exist_ok=True)

        # NETLIST AND MODELS
        chunks, instances, assigns, buses, dropped = read_netlist(arguments.netlist)
        check_header(chunks)
        masters = {}
        for instance in instances:
            masters[instance["master"]] = masters.get(instance["master"], 0) + 1
        scan_flops = sum(count for master, count in masters.items() if SCAN_MASTER.match(master))
        if scan_flops < CHAIN_COUNT:
            raise CheckError("netlist holds %d scan flops" % scan_flops)
        models, outputs = prepare_models(kit, output, masters)

        # Only the fan-in of scan_out is simulated, in groups of chains that
        # run in parallel, which cuts the run time several times over. The
        # cone stops at scan flop D and clock gate ENA pins, which SE masks in
        # shift, so its nets take the same values as in the whole netlist.
        # --full simulates every cell in one run.
        if arguments.full:
            groups = [(list(range(CHAIN_COUNT)), None)]
        else:
            drivers, loads = connection_graph(instances, assigns, buses, outputs)
            groups = []
            for group in range(arguments.jobs):
                chains = list(range(group, CHAIN_COUNT, arguments.jobs))
                nets = ["scan_out[%d]" % chain for chain in chains]
                groups.append((chains, fan_in(drivers, loads, nets, len(instances))))
        cycles = math.ceil(scan_flops / CHAIN_COUNT) + LENGTH_MARGIN + arguments.window
        print("scan_shift: %s, %d cells, %d scan flops, %d physical-only cells dropped"
              % (arguments.netlist, len(instances), scan_flops, dropped))
        print("scan_shift: %d shift cycles, window %d, seed %d" % (cycles, arguments.window, arguments.seed))

        # SIMULATE
        runs = []
        for group, (chains, kept) in enumerate(groups):
            folder = os.path.join(output, "group%d" % group)
            os.makedirs(folder, exist_ok=True)
            for old in ("trace.txt", "scan_shift.vvp"):
                if os.path.exists(os.path.join(folder, old)):
                    os.remove(os.path.join(folder, old))
            netlist = os.path.join(folder, "netlist.v")
            write_netlist(netlist, chunks, instances, kept)
            print("scan_shift: chains %s, %d cells simulated"
                  % (" ".join(str(chain) for chain in chains), len(instances) if kept is None else len(kept)))
            runs.append((folder, netlist))
        with concurrent.futures.ThreadPoolExecutor(max_workers=len(runs)) as pool:
            futures = [pool.submit(simulate, folder, bench, netlist, models, cycles, arguments.seed)
                       for folder, netlist in runs]
            traces = [future.result() for future in futures]
        print("scan_shift: compiled and simulated in %.0f s" % (time.time() - start))

        # Every run drives all twelve scan_in bits, and each chain's scan_out
        # is taken from the run that holds its cone.
        inputs = None
        outputs = [None] * CHAIN_COUNT
        for (chains, kept), trace in zip(groups, traces):
            group_inputs, group_outputs = read_trace(trace, cycles)
            if inputs is None:
                inputs = group_inputs
            elif group_inputs != inputs:
                raise CheckError("scan_in differs between runs, see %s" % trace)
            for chain in chains:
                outputs[chain] = group_outputs[chain]

        # CHECK
        results, summary = analyse(inputs, outputs, cycles, arguments.window, scan_flops)
    except (CheckError, OSError) as error:
        print("SCAN_SHIFT FAIL: %s" % error)
        return 1

    print("chain  length  polarity  result")
    failed = 0
    for result in results:
        length = "-" if result["length"] is None else str(result["length"])
        verdict = "FAIL " + "; ".join(result["faults"]) if result["faults"] else "pass"
        print("%5d  %6s  %-8s  %s" % (result["chain"], length, result["polarity"], verdict))
        failed += bool(result["faults"])
    for line in summary:
        print("scan_shift: %s" % line)

    elapsed = time.time() - start
    if failed or summary:
        reasons = (["%d of %d chains failed" % (failed, CHAIN_COUNT)] if failed else []) + summary
        print("SCAN_SHIFT FAIL: %s, %.0f s" % ("; ".join(reasons), elapsed))
        return 1
    lengths = [result["length"] for result in results]
    print("SCAN_SHIFT PASS: %d chains of %d to %d flops, %d scan flops, %.0f s"
          % (CHAIN_COUNT, min(lengths), max(lengths), scan_flops, elapsed))
    return 0


if __name__ == "__main__":
    sys.exit(main())
