#!/usr/bin/env python3
"""Scan shift simulation through every chain of a placed or routed netlist."""

# We trace each chain in the netlist itself, from scan_in[i] through SI and QN pins (and any buffers or
# inverters between them) to scan_out[i], so the length and the number of inversions come from the
# netlist and not from the flow's reports. A gate-level simulation with the kit's cell models then holds
# scan_en (and test_mode where the level has it) high, shifts a random pattern into every chain and
# samples every scan_out. A chain passes when its output repeats its input after exactly the traced
# length, complemented when the chain inverts an odd number of times.

import argparse
import glob
import json
import os
import random
import re
import shutil
import subprocess
import sys
import time

# no compiled files beside the scripts
sys.dont_write_bytecode = True
import layout_reader  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT = layout_reader.KIT
CELL_MODELS = os.path.join(KIT, "verilog", "stdcell")
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|DECAP|TAPCELL)\w*_ASAP7_75t_\w+$")
SEQUENTIAL = re.compile(r"^(SDFH|SDFL|DFFH|DFFL|DFFASR|DHL|DLL)\w*_ASAP7_75t_R$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);\s*$", re.S | re.M)


def def_to_verilog(path, lefs, folder):
    """Verilog netlist of a DEF, written by OpenROAD."""
    netlist = os.path.join(folder, os.path.basename(path).replace(".def", "") + "_from_def.v")
    script = os.path.join(folder, "def_to_verilog.tcl")
    with open(script, "w") as handle:
        for lef in layout_reader.KIT_LEFS + lefs:
            handle.write("read_lef %s\n" % lef)
        handle.write("read_def %s\nwrite_verilog %s\n" % (path, netlist))
    log = os.path.join(folder, "def_to_verilog.log")
    with open(log, "w") as handle:
        status = subprocess.call(["openroad", "-no_init", "-exit", script], stdout=handle, stderr=subprocess.STDOUT)
    if status or not os.path.exists(netlist):
        sys.exit("scan_shift: OpenROAD could not write a netlist of %s, see %s" % (path, log))
    return netlist


def prepare(netlists, folder):
    """Join the netlists without physical-only cells, with every threshold flavour on the RVT models."""
    # The kit ships models of its RVT cells only, and the L and SL cells have the same functions.
    text = []
    for path in netlists:
        with open(path) as handle:
            source = handle.read()
        source = INSTANCE.sub(lambda m: "" if PHYSICAL.match(m.group(1)) else m.group(0), source)
        source = re.sub(r"_ASAP7_75t_(SL|L)\b", "_ASAP7_75t_R", source)
        text.append(source)
    joined = os.path.join(folder, "netlist.v")
    with open(joined, "w") as handle:
        handle.write("\n".join(text))
    return joined


def delay_flops(netlist, folder):
    """Simulation copy in which each flop's output follows its cell by 1 ps."""
    # With zero-delay cells the clock tree's buffers order the flops' edges by delta cycles only, so a
    # flop late in the tree would take its neighbour's new value. A clock-to-output delay longer than
    # zero puts every output change after every clock edge of the same cycle.
    with open(netlist) as handle:
        source = handle.read()
    count = 0
    modules = []
    for module in re.split(r"(?<=\bendmodule)", source):
        declared = []
        added = []

        def retime(match):
            nonlocal count
            if not SEQUENTIAL.match(match.group(1)):
                return match.group(0)
            pins = match.group(3)
            found = re.search(r"\.(QN|Q)\(\s*(.+?)\s*\)(?=\s*(,|$))", pins, re.S)
            if not found or not found.group(2):
                return match.group(0)
            count += 1
            wire = "scan_shift_q%d" % count
            declared.append("  wire %s;\n" % wire)
            added.append("  assign #1 %s = %s;\n" % (found.group(2), wire))
            pins = pins[:found.start(2)] + wire + pins[found.end(2):]
            return match.group(0).replace(match.group(3), pins, 1)

        module = INSTANCE.sub(retime, module)
        if added:
            header = re.search(r"\bmodule\s+\S+\s*\(.*?\);", module, re.S)
            module = module[:header.end()] + "\n" + "".join(declared) + module[header.end():]
            module = re.sub(r"\bendmodule$", "".join(added) + "endmodule", module.rstrip())
        modules.append(module)
    path = os.path.join(folder, "simulation.v")
    with open(path, "w") as handle:
        handle.write("`timescale 1ps/1ps\n" + "".join(modules) + "\n")
    return path, count


def flatten(netlist, top, folder, sram_models):
    """The level flattened by Yosys, as JSON: cells, pin directions and bit numbers."""
    libraries = sorted(glob.glob(os.path.join(KIT, "lib", "NLDM", "asap7sc7p5t_*_RVT_SS_nldm_*.lib*")))
    libraries = [lib for lib in libraries if "FAKE" not in lib]
    srams = " ".join("read_verilog -sv -lib %s;" % model for model in sram_models)
    script = "read_liberty -lib %s; %s read_verilog %s; hierarchy -check -top %s; flatten; write_json %s" % (
        " ".join(libraries), srams, netlist, top, os.path.join(folder, "flat.json"))
    log = os.path.join(folder, "flatten.log")
    with open(log, "w") as handle:
        status = subprocess.call(["yosys", "-q", "-p", script], stdout=handle, stderr=subprocess.STDOUT,
                                 env=dict(os.environ, TMPDIR="/tmp"))
    if status:
        sys.exit("scan_shift: Yosys could not read the netlist, see %s" % log)
    with open(os.path.join(folder, "flat.json")) as handle:
        return json.load(handle)["modules"][top]


def trace(module, chains):
    """Follow every chain from scan_in[i] to scan_out[i]; returns lengths, inversions and problems."""
    cells = module["cells"]
    loads = {}
    for name, cell in cells.items():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) != "input":
                continue
            for bit in bits:
                loads.setdefault(bit, []).append((name, pin))
    ports = module["ports"]
    scan_in = ports["scan_in"]["bits"]
    scan_out = ports["scan_out"]["bits"]

    def next_stage(bit, end_bit):
        # Breadth-first through buffers, inverters and lockup latches from one net, to the SI pins and
        # scan_out behind it.
        found = []
        queue = [(bit, 0)]
        seen = set()
        while queue:
            current, parity = queue.pop(0)
            if current in seen:
                continue
            seen.add(current)
            if current == end_bit:
                found.append(("end", None, parity))
            for name, pin in loads.get(current, []):
                master = cells[name]["type"]
                if pin == "SI" and master.startswith("SDFH"):
                    found.append(("flop", name, parity))
                elif pin == "A" and re.match(r"^(BUF|HB|INV)", master):
                    output = cells[name]["connections"].get("Y", [])
                    if output:
                        queue.append((output[0], parity ^ master.startswith("INV")))
                elif pin == "D" and re.match(r"^(DLL|DHL)", master):
                    # a lockup latch between clock trees adds half a cycle, not a stage
                    output = cells[name]["connections"].get("Q", [])
                    if output:
                        queue.append((output[0], parity))
        return found

    results = []
    on_chain = set()
    for index in range(chains):
        bit = scan_in[index]
        order = []
        length = 0
        inversions = 0
        problem = None
        while True:
            found = next_stage(bit, scan_out[index])
            if not found:
                problem = "ends after %d flops at a net that reaches no SI pin and not scan_out[%d]" % (length, index)
                break
            if len(found) > 1:
                problem = "branches after %d flops to %s" % (length, ", ".join(item[1] or "scan_out" for item in found[:3]))
                break
            kind, name, parity = found[0]
            inversions += parity
            if kind == "end":
                break
            if name in on_chain:
                problem = "meets flop %s a second time" % name
                break
            on_chain.add(name)
            order.append(name)
            length += 1
            inversions += 1
            bit = cells[name]["connections"]["QN"][0]
        results.append({"chain": index, "length": length, "inverting": inversions % 2 == 1, "problem": problem,
                        "order": order})
    scan_flops = [name for name, cell in cells.items() if cell["type"].startswith("SDFH")]
    missed = [name for name in scan_flops if name not in on_chain]
    return results, len(scan_flops), missed


def write_pattern(path, chains, cycles, seed):
    generator = random.Random(seed)
    rows = []
    for _ in range(cycles):
        rows.append("".join(str(generator.getrandbits(1)) for _ in range(chains)))
    with open(path, "w") as handle:
        handle.write("\n".join(rows) + "\n")
    # row strings are MSB first, so chain i is column chains-1-i
    return [[int(row[chains - 1 - index]) for row in rows] for index in range(chains)]


def simulate(top, chains, cycles, test_mode, sources, folder):
    bench = os.path.join(ROOT, "tests", "scan_shift", "scan_shift_tb.sv")
    defines = ["TOP=%s" % top, "CHAINS=%d" % chains, "CYCLES=%d" % cycles]
    if test_mode:
        defines.append("TEST_MODE")
    pattern = os.path.join(folder, "pattern.txt")
    samples = os.path.join(folder, "samples.txt")
    plusargs = ["+pattern=%s" % pattern, "+samples=%s" % samples]
    log = open(os.path.join(folder, "simulation.log"), "w")
    image = os.path.join(folder, "shift.vvp")
    build = ["iverilog", "-g2012", "-o", image, "-s", "scan_shift_tb"] + ["-D" + d for d in defines] + [bench] + sources
    run = ["vvp", "-n", image] + plusargs
    start = time.time()
    if subprocess.call(build, stdout=log, stderr=subprocess.STDOUT):
        sys.exit("scan_shift: the simulator could not build the netlist, see %s" % log.name)
    built = time.time()
    if subprocess.call(run, stdout=log, stderr=subprocess.STDOUT):
        sys.exit("scan_shift: the simulation failed, see %s" % log.name)
    with open(samples) as handle:
        rows = [line.strip() for line in handle if line.strip()]
    return rows, built - start, time.time() - built


def measure(sent, rows, index, chains, window):
    """Delays d at which scan_out repeats scan_in over every cycle from d on, with their polarity."""
    received = [row[chains - 1 - index] for row in rows]
    matches = []
    for delay in range(1, len(received) - window + 1):
        for inverted in (False, True):
            if all(received[cycle] == str(sent[cycle - delay] ^ inverted) for cycle in range(delay, len(received))):
                matches.append((delay, inverted))
    unknown = sum(1 for value in received if value not in "01")
    return matches, unknown


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True,
                        help="Verilog netlist or DEF; repeat for a hierarchy, the level's own first")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a partition that a DEF places")
    parser.add_argument("--build", required=True, help="folder for the run's files")
    parser.add_argument("--window", type=int, default=200, help="cycles compared after the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    folder = os.path.abspath(arguments.build)
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    os.makedirs(folder)
    start = time.time()

    netlists = [def_to_verilog(os.path.abspath(path), arguments.lef, folder) if path.endswith(".def") else path
                for path in arguments.netlist]
    netlist = prepare(netlists, folder)
    sram_models = sorted(glob.glob(os.path.join(ROOT, "tb", "models", "*.sv")))
    module = flatten(netlist, arguments.top, folder, sram_models)
    ports = module["ports"]
    for needed in ("scan_in", "scan_out", "scan_en", "clk_core"):
        if needed not in ports:
            sys.exit("scan_shift: %s has no port %s" % (arguments.top, needed))
    chains = len(ports["scan_in"]["bits"])
    test_mode = "test_mode" in ports
    results, flops, missed = trace(module, chains)
    with open(os.path.join(folder, "chains.txt"), "w") as handle:
        for result in results:
            handle.write("chain %d, %d flops from scan_in to scan_out\n" % (result["chain"], result["length"]))
            handle.writelines("  %s\n" % name for name in result["order"])
    traced = time.time()

    longest = max(result["length"] for result in results)
    cycles = longest + arguments.window
    sent = write_pattern(os.path.join(folder, "pattern.txt"), chains, cycles, arguments.seed)
    simulation, retimed = delay_flops(netlist, folder)
    rows, build_time, run_time = simulate(arguments.top, chains, cycles, test_mode,
                                          [simulation] + sram_models + model_files(), folder)

    failures = 0
    print("scan shift of %s: %d chains, %d scan flops, %s held high, %d cycles in Icarus" % (
        arguments.top, chains, flops, "scan_en and test_mode" if test_mode else "scan_en", cycles))
    print("%-6s %7s %9s %9s %8s  %s" % ("chain", "traced", "inverting", "measured", "unknown", "verdict"))
    for result in results:
        index = result["chain"]
        matches, unknown = measure(sent[index], rows, index, chains, arguments.window)
        expected = (result["length"], result["inverting"])
        ok = result["problem"] is None and matches == [expected]
        failures += not ok
        shown = ", ".join("%d%s" % (delay, " inverted" if inverted else "") for delay, inverted in matches) or "none"
        note = "" if ok else " (%s)" % (result["problem"] or "pattern not seen after exactly the traced length")
        print("%-6d %7d %9s %9s %8d  %s%s" % (index, result["length"], "yes" if result["inverting"] else "no",
                                             shown, unknown, "PASS" if ok else "FAIL", note))
    if missed:
        failures += 1
        print("FAIL: %d scan flops on no chain, for example %s" % (len(missed), missed[0]))
    print("lengths %s, %d of %d scan flops on chains" % (
        " ".join(str(result["length"]) for result in results), flops - len(missed), flops))
    print("time: trace %.0f s, build %.0f s, simulation %.0f s; %d flop outputs delayed by 1 ps" % (
        traced - start, build_time, run_time, retimed))
    print("SCAN SHIFT %s: %s" % (arguments.top, "FAIL" if failures else "PASS"))
    return 1 if failures else 0


def model_files():
    # dff.v repeats the flops of the SEQ file, and the physical-only cells are left out of the netlist.
    return sorted(path for path in glob.glob(os.path.join(CELL_MODELS, "*.v"))
                  if os.path.basename(path) not in ("dff.v", "empty.v"))


if __name__ == "__main__":
    sys.exit(main())
