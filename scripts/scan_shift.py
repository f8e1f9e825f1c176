#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RESULTS = ROOT / "build/porphyry/results/asap7/porphyry/base"
CHAINS = 8


def fail(text):
    print(f"FAIL scan_shift: {text}")
    sys.exit(1)


def read_chains(path):
    chains = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 4 or not fields[0].isdigit() or not fields[2].isdigit():
                fail(f"{path}:{number} cannot be parsed: {line.strip()}")
            chain, clock, position, instance = int(fields[0]), fields[1], int(fields[2]), fields[3]
            stages = chains.setdefault(chain, [])
            if position != len(stages):
                fail(f"{path}:{number} position {position} out of order in chain {chain}")
            stages.append((clock, instance))
    if sorted(chains) != list(range(CHAINS)):
        fail(f"{path} holds chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    return chains


# Scan flops of every drive strength: the freeze ECO gives its FREEZE flops x4
SCAN_FLOP = re.compile(r"SDFHx\d+_")


def verilog_name(name):
    plain = name.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain):
        return plain
    return "\\" + plain + " "


def instance_block(netlist, name):
    pattern = r"^ SDFHx\d+_ASAP7_75t_[A-Z]+ " + re.escape(verilog_name(name)) + r" ?\(.*?\);"
    match = re.search(pattern, netlist, re.M | re.S)
    if not match:
        fail(f"instance {name} not found in the netlist")
    return match


def scan_input(block):
    match = re.search(r"\.SI\(([^()]*)\)", block)
    if not match:
        fail("scan flop without an SI connection")
    return match.group(1)


def plain(name):
    return name.replace("\\", "").strip()


def read_netlist(netlist):
    drivers = {}
    scan_inputs = {}
    for match in re.finditer(r"^\s+([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", netlist, re.M | re.S):
        master, name, body = match.groups()
        pins = {pin: plain(net) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        for pin in ("Y", "QN"):
            if pin in pins:
                drivers[pins[pin]] = (master, plain(name), pins)
        if SCAN_FLOP.match(master):
            scan_inputs[plain(name)] = pins.get("SI", "")
    for target, source in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", netlist, re.M):
        drivers[plain(target)] = ("assign", "", {"A": plain(source)})
    return drivers, scan_inputs


# Follow a net back through buffers and inverters to a scan flop or a scan input
def trace(drivers, net):
    inversions = 0
    for _ in range(64):
        if re.fullmatch(r"scan_in\[\d+\]", net):
            return net, inversions
        if net not in drivers:
            return f"undriven net {net}", inversions
        master, name, pins = drivers[net]
        if SCAN_FLOP.match(master):
            return name, inversions
        if master == "assign" or re.match(r"(BUF|HB\d)", master):
            net = pins["A"]
        elif master.startswith("INV"):
            inversions += 1
            net = pins["A"]
        else:
            return f"{master} {name}", inversions
    return f"a path deeper than 64 cells at {net}", inversions


def check_order(chains, drivers, scan_inputs):
    parities = {}
    misses = 0
    for chain, stages in sorted(chains.items()):
        inversions = 0
        broken = False
        previous = f"scan_in[{chain}]"
        names = [plain(instance) for _, instance in stages] + [None]
        for position, name in enumerate(names):
            net = f"scan_out[{chain}]" if name is None else scan_inputs.get(name)
            if net is None:
                print(f"scan_shift: chain {chain} position {position}, {name} is not a scan flop of the netlist")
                broken = True
                break
            source, count = trace(drivers, net)
            inversions += count
            if source != previous:
                where = "scan_out" if name is None else f"position {position} ({name})"
                print(f"scan_shift: chain {chain} {where} is fed by {source}, expected {previous}")
                broken = True
                break
            previous = name
        parities[chain] = (len(stages) + inversions) % 2
        misses += broken
        print(f"scan_shift: chain {chain} order {'broken' if broken else 'checked'}, "
              f"{inversions} inverters between flops")
    return parities, misses


def main():
    sys.stdout.reconfigure(line_buffering=True)
    parser = argparse.ArgumentParser()
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()

    netlist_path = Path(os.environ.get("FINAL_NETLIST", RESULTS / "6_final.v"))
    chains_path = Path(os.environ.get("SCAN_CHAINS", RESULTS / "scan_chains.txt"))
    flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    work = Path(os.environ.get("WORK_DIR", ROOT / "build/own-checks/scan_shift"))
    cells = flow_home / "platforms/asap7/verilog/stdcell"
    work.mkdir(parents=True, exist_ok=True)

    for path in (netlist_path, chains_path):
        if not path.is_file():
            fail(f"cannot read {path}")
    chains = read_chains(chains_path)
    for chain, stages in sorted(chains.items()):
        print(f"scan_shift: chain {chain} on {stages[0][0]}, {len(stages)} flops in {chains_path.name}")

    # Map the kit's LVT and SLVT cells onto its RVT models, which are the only ones it ships
    print(f"scan_shift: reading {netlist_path}")
    netlist = netlist_path.read_text()
    netlist = re.sub(r"\b(?!SDFHx1_ASAP7_75t_L\b)(\w+)_ASAP7_75t_S?L\b", r"\1_ASAP7_75t_R", netlist)

    # Skip one flop of chain 3 for the self-test, so the chain is one stage short
    if arguments.self_test:
        stages = chains[3]
        position = len(stages) // 2
        before = instance_block(netlist, stages[position - 1][1])
        target = instance_block(netlist, stages[position][1])
        bypass = scan_input(before.group(0))
        damaged = re.sub(r"\.SI\([^()]*\)", f".SI({bypass})", target.group(0))
        netlist = netlist[:target.start()] + damaged + netlist[target.end():]
        print(f"scan_shift: self-test, SI of {stages[position][1]} moved to {bypass}")

    # Check the order file against the netlist connections
    drivers, scan_inputs = read_netlist(netlist)
    print(f"scan_shift: {len(scan_inputs)} scan flops in the netlist")
    parities, order_misses = check_order(chains, drivers, scan_inputs)

    sim_netlist = work / "porphyry_sim.v"
    sim_netlist.write_text(netlist)

    # Compile against the kit's cell models in place and the project's macro models
    kit = sorted(str(path) for path in cells.glob("asap7sc7p5t_*_RVT_*.v"))
    if not kit:
        fail(f"no cell models in {cells}")
    sources = [str(ROOT / "tb/scan_shift_tb.sv"), str(sim_netlist), str(ROOT / "tb/models/scan_flop.v"),
               str(cells / "empty.v")] + kit + sorted(str(path) for path in (ROOT / "rtl/models").glob("*.sv"))
    print(f"scan_shift: compiling with Icarus ({len(kit)} cell model files)")
    compiled = work / "scan_shift.vvp"
    result = subprocess.run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(compiled)] + sources,
                            capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        fail("compile error")

    # Run the shift
    print("scan_shift: simulating")
    plusargs = [f"+length{chain}={len(stages)}" for chain, stages in sorted(chains.items())] + \
               [f"+parity{chain}={parity}" for chain, parity in sorted(parities.items())]
    verdicts = []
    with subprocess.Popen(["vvp", "-n", str(compiled)] + plusargs, stdout=subprocess.PIPE,
                          stderr=subprocess.STDOUT, text=True) as process:
        for line in process.stdout:
            print(line, end="")
            if re.match(r"(PASS|FAIL) scan_shift", line):
                verdicts.append(line)
    status = process.returncode
    passed = status == 0 and verdicts and verdicts[-1].startswith("PASS")
    if order_misses:
        print(f"FAIL scan_shift: {order_misses} of {CHAINS} chains differ from {chains_path.name}")
        passed = False

    if arguments.self_test:
        if passed:
            fail("self-test, the broken chain passed")
        print("PASS scan_shift: self-test, the broken chain failed as it must")
        return
    if not passed:
        if not verdicts:
            fail(f"simulation ended without a verdict (exit {status})")
        sys.exit(1)


if __name__ == "__main__":
    main()
