#!/usr/bin/env python3
# Scan shift simulation of a gate-level eam_chip in Verilator
import argparse
import math
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

CHAINS = 4
INPUT_DELAY = 12 / 40
STROBE = 28 / 40
BACKSLASH = "\\"


def fail(message):
    print(f"SCAN FAIL {message}")
    sys.exit(1)


def run(command, log):
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(Path(log).read_text()[-3000:])
        fail(f"{command[0]} stopped with code {result.returncode}, see {log}")


def read_netlist(path):
    cells = {}
    statement = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
    for match in statement.finditer(path.read_text()):
        master, name, pins = match.groups()
        if master == "module":
            continue
        cells[name] = (master, {pin: net.lstrip(BACKSLASH).strip() for pin, net in connection.findall(pins)})
    return cells


def trace_chains(cells):
    loads = {}
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in ("Q", "X", "Y", "p2c", "GCLK", "L_HI", "L_LO"):
                drivers[net] = name
            else:
                loads.setdefault(net, []).append((name, pin))

    pads = {pins.get("pad"): name for name, (master, pins) in cells.items() if master.startswith("sg13g2_IOPad")}
    gates = {}
    for index in range(CHAINS):
        pad = pads.get(f"scan_out[{index}]")
        gate = drivers.get(cells[pad][1].get("c2p")) if pad else None
        if gate is None:
            fail(f"no gate drives the pad of scan_out[{index}]")
        gates[gate] = index

    # The scan net after a flop or latch may pass buffers, delay cells and
    # inverters, and must reach exactly one scan input.
    def successors(outputs):
        found = []
        pending = [(net, parity) for net, parity in outputs if net]
        while pending:
            net, inverted = pending.pop()
            for name, pin in loads.get(net, []):
                master = cells[name][0]
                if name in gates or (pin == "SCD" and master.startswith("sg13g2_sdf")) or \
                        (pin == "D" and master.startswith("sg13g2_dllrq")):
                    found.append((name, inverted))
                elif re.match(r"sg13g2_(buf|dlygate)", master):
                    pending.append((cells[name][1]["X"], inverted))
                elif master.startswith("sg13g2_inv"):
                    pending.append((cells[name][1]["Y"], 1 - inverted))
        return found

    chains = []
    for index in range(CHAINS):
        pad = pads.get(f"scan_in[{index}]")
        if pad is None:
            fail(f"no pad on scan_in[{index}]")
        flops = []
        elements = []
        latches = 0
        inverted = 0
        outputs = [(cells[pad][1]["p2c"], 0)]
        problem = None
        while True:
            found = successors(outputs)
            if len(found) != 1:
                problem = f"{len(found)} scan inputs after {outputs[0][0]}"
                break
            name, parity = found[0]
            inverted ^= parity
            if name in gates:
                if gates[name] != index:
                    problem = f"ends at scan_out[{gates[name]}]"
                break
            elements.append(name)
            if cells[name][0].startswith("sg13g2_dllrq"):
                latches += 1
            elif name in flops:
                problem = f"loops at {name}"
                break
            else:
                flops.append(name)
            outputs = [(cells[name][1].get(pin), parity) for pin, parity in (("Q", 0), ("Q_N", 1))]
        if inverted:
            problem = problem or "inverts"
        chains.append({"flops": flops, "elements": elements, "latches": latches, "problem": problem})
    return chains


# Inversions between the clk pad and a clock pin in scan mode, through
# buffers, inverters, clock gates and the clock muxes (select 1 passes A1)
def clock_inverted(cells, drivers, name, pin):
    net = cells[name][1].get(pin)
    inverted = 0
    while True:
        source = drivers.get(net)
        if source is None:
            return None
        master, pins = cells[source]
        if master.startswith("sg13g2_IOPad"):
            return inverted
        if master.startswith("sg13g2_inv"):
            inverted ^= 1
            net = pins["A"]
        elif re.match(r"sg13g2_(buf|dlygate)", master):
            net = pins["A"]
        elif "lgcp" in master:
            net = pins["CLK"]
        elif master.startswith("sg13g2_mux2"):
            net = pins["A1"]
        else:
            return None


# Times in clock periods from the rising edge of the cycle in which scan_in
# changes. A rising-edge flop samples at whole periods, a falling-edge flop
# at half periods, and a lockup latch passes its input while its gate
# clock is low.
def shift_timing(cells, chain):
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin in ("Q", "X", "Y", "p2c", "GCLK"):
            if pin in pins:
                drivers[pins[pin]] = name
    phases = []
    for name in chain["elements"]:
        latch = cells[name][0].startswith("sg13g2_dllrq")
        inverted = clock_inverted(cells, drivers, name, "GATE_N" if latch else "CLK")
        if inverted is None:
            return None, None, f"no clock path from the clk pad to {name}"
        phases.append((name, latch, 0.5 * ((inverted + latch) % 2)))

    def next_edge(time, phase):
        return math.floor(time - phase) + 1 + phase

    # A latch that opens on the edge at which the next element samples
    # races it, which a run without delays cannot decide.
    time = INPUT_DELAY
    for position, (name, latch, phase) in enumerate(phases):
        if latch and (time - phase) % 1 < 0.5 and (time - phase) % 1 > 0:
            continue
        time = next_edge(time, phase)
        if latch and position + 1 < len(phases) and (time - phases[position + 1][2]) % 1 == 0:
            return None, None, f"{name} opens on the edge at which {phases[position + 1][0]} samples"
    delay = math.floor(time - STROBE) + 1

    # A capture cycle has scan_en low from its INPUT_DELAY to the next one,
    # so a flop's captured bit is unloaded only when the next element
    # samples it before the flop samples again.
    observed = []
    for position, (name, latch, phase) in enumerate(phases):
        if latch:
            continue
        following = phases[position + 1][2] if position + 1 < len(phases) else None
        start = 1 + INPUT_DELAY
        if following is None or next_edge(start, following) <= next_edge(start, phase):
            observed.append(name)
    return delay, observed, None


parser = argparse.ArgumentParser()
parser.add_argument("netlist", help="gate-level netlist (.v) or database (.odb) of eam_chip")
parser.add_argument("--out", default="build/scan_shift")
parser.add_argument("-j", "--jobs", default="4")
parser.add_argument("--testbench", default="tb/scan_shift_tb.sv")
parser.add_argument("--margin", default="256", help="pattern bits beyond the longest chain")
arguments = parser.parse_args()

start = time.time()
root = Path(__file__).resolve().parent.parent
netlist = Path(arguments.netlist).resolve()
out = Path(arguments.out).resolve()
os.chdir(root)

kit = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2/libs.ref"
liberty = kit / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
pads = kit / "sg13g2_io/verilog/sg13g2_io.v"
sram = kit / "sg13g2_sram/verilog"
for path in (netlist, liberty, pads, sram):
    if not path.exists():
        fail(f"{path} is missing")
tools = ["yosys", "verilator"] + (["openroad"] if netlist.suffix == ".odb" else [])
for tool in tools:
    if shutil.which(tool) is None:
        fail(f"{tool} is not installed")
if out.exists():
    shutil.rmtree(out)
out.mkdir(parents=True)

# netlist from a database
if netlist.suffix == ".odb":
    script = out / "write_netlist.tcl"
    script.write_text(f"read_db {{{netlist}}}\nwrite_verilog {{{out / 'netlist.v'}}}\n")
    run(["openroad", "-exit", "-no_init", "-no_splash", str(script)], out / "write_netlist.log")
    netlist = out / "netlist.v"

cells = read_netlist(netlist)
masters = {master for master, pins in cells.values()}
flops = sum(1 for master, pins in cells.values() if re.match(r"sg13g2_s?df", master))
chains = trace_chains(cells)
print(f"netlist {netlist}: {len(cells)} cells, {flops} flops")
for index, chain in enumerate(chains):
    status = f", broken: {chain['problem']}" if chain["problem"] else ""
    print(f"chain scan_in[{index}] to scan_out[{index}]: {len(chain['flops'])} flops, "
          f"{chain['latches']} lockup latches{status}")
for index, chain in enumerate(chains):
    chain["delay"], chain["observed"], problem = shift_timing(cells, chain) if not chain["problem"] else (0, [], None)
    if problem:
        chain["problem"] = problem
        chain["delay"], chain["observed"] = 0, []
    status = f", broken: {chain['problem']}" if chain["problem"] else ""
    print(f"chain {index}: shift delay {chain['delay']} cycles, {len(chain['observed'])} captures unloaded{status}")

# The testbench reads D, CLK and Q of every chained flop around the capture
# edge, bit k of each bus being the k-th flop in chain order as chains.txt
# lists them.
order = [name for chain in chains for name in chain["flops"]]
with open(out / "chains.txt", "w") as listing:
    for index, chain in enumerate(chains):
        for position, name in enumerate(chain["flops"]):
            listing.write(f"{index} {position + 1} {name.lstrip(BACKSLASH)}\n")
with open(out / "scan_probes.svh", "w") as probes:
    probes.write(f"localparam int PROBES = {len(order)};\n")
    for bus, pin in (("probe_d", "D"), ("probe_clock", "CLK"), ("probe_q", "Q")):
        probes.write(f"wire [PROBES-1:0] {bus} = {{\n")
        probes.write(",\n".join(f"    dut.{name} .{pin}" for name in reversed(order)))
        probes.write("\n};\n")
    # positions of the unloaded captures, in unload order, chain by chain
    position = {name: k for k, name in enumerate(order)}
    unload = [position[name] for chain in chains for name in reversed(chain["observed"])]
    probes.write(f"localparam int UNLOADS = {max(len(unload), 1)};\n")
    probes.write("localparam int UNLOAD [UNLOADS] = '{" + ",\n".join(str(k) for k in unload or [0]) + "};\n")

# Cell models from Liberty. The testbench holds the clock gates, the lockup
# latch and the bond pads, and the SRAMs are the kit's models.
run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; delete sg13g2_dllrq_1; "
     f"write_verilog -noattr {out / 'cells.v'}"], out / "yosys.log")
macros = sorted(str(sram / f"{master}.v") for master in masters if master.startswith("RM_IHPSG13"))
cores = [str(sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
         str(sram / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")]

# The netlist ties each input port straight to an inout pad pin, which
# Verilator reports as ASSIGNIN; the pads only read it.
run(["verilator", "--binary", "--timing", "-j", arguments.jobs, "-DFUNCTIONAL",
     "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-ASSIGNIN", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
     "-Wno-SPECIFYIGN", "--top-module", "scan_shift_tb", f"-I{out}", "--Mdir", str(out / "obj"), "-o", "scan_shift",
     "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
     str(Path(arguments.testbench).resolve()), str(netlist), str(out / "cells.v"), str(pads), *macros, *cores],
    out / "build.log")

lengths = [f"+length{index}={len(chain['flops'])}" for index, chain in enumerate(chains)]
lengths += [f"+delay{index}={chain['delay']}" for index, chain in enumerate(chains)]
lengths += [f"+unloads{index}={len(chain['observed'])}" for index, chain in enumerate(chains)]
run([str(out / "obj/scan_shift"), f"+flops={flops}", f"+margin={arguments.margin}", *lengths],
    out / "simulation.log")
log = (out / "simulation.log").read_text()
print("\n".join(line for line in log.splitlines() if line.startswith("SCAN")))
print(f"run time {time.time() - start:.0f} s")
if any(chain["problem"] for chain in chains) or "SCAN PASS" not in log:
    fail("see above")
