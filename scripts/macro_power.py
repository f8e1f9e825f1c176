#!/usr/bin/env python3
# Macro power estimate

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUDGET_MW = {"fakeregfile_128x64": 3.0, "fakeram7_128x64": 2.0}
CLOCK_PINS = {"rclk", "wclk", "clk"}
PERIOD_NS = 1.0


def fail(text):
    print(f"FAIL macro_power: {text}")
    sys.exit(1)


def read_liberty(path):
    text = path.read_text()
    if 'leakage_power_unit : "1uW"' not in text or "capacitive_load_unit (1,pf)" not in text \
            or 'voltage_unit : "1V"' not in text:
        fail(f"{path} does not use uW, pF and V, so its energies are not in pJ")
    energy = {}
    pin = None
    kind = None
    for line in text.splitlines():
        match = re.match(r"\s*(?:pin|bus)\s*\(\s*(\w+)\s*\)", line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r"\s*(rise|fall)_power\s*\(", line)
        if match:
            kind = match.group(1)
            continue
        match = re.match(r'\s*values\s*\(\s*"([^"]*)"\s*\)', line)
        if match and kind:
            values = [float(value) for value in match.group(1).split(",")]
            rise, fall = energy.get(pin, (0.0, 0.0))
            if kind == "rise":
                rise = max([rise] + values)
            else:
                fall = max([fall] + values)
            energy[pin] = (rise, fall)
            kind = None
    match = re.search(r"^\s*cell_leakage_power\s*:\s*([0-9.]+)", text, re.M)
    if not match or not energy:
        fail(f"no internal power or leakage found in {path}")
    return energy, float(match.group(1)) / 1000.0


def build(work):
    files = [str(ROOT / name) for name in json.loads((ROOT / "design.json").read_text())["files"]]
    models = sorted(str(path) for path in (ROOT / "rtl/models").glob("*.sv"))
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", "4",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "macro_power_tb",
               "-Mdir", str(work / "obj"), "-o", "macro_power"] + files + models + \
              [str(ROOT / "tb/models/icg.v"), str(ROOT / "tb/macro_power_tb.sv")]
    print("macro_power: building the harness with Verilator")
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print((result.stdout + result.stderr)[-4000:])
        fail("Verilator build failed")
    return work / "obj/macro_power"


def simulate(binary, stream):
    print(f"macro_power: streaming {stream}")
    result = subprocess.run([str(binary), f"+stream={stream}"], capture_output=True, text=True)
    output = result.stdout + result.stderr
    activity = {}
    window = None
    wrong = None
    for line in output.splitlines():
        if line.startswith("ACTIVITY "):
            fields = line.split()
            if len(fields) != 5:
                fail(f"cannot parse {line}")
            macro = re.sub(r"^macro_power_tb\.dut\.|\.u_macro\.u_activity\.\w+$", "", fields[1])
            activity.setdefault(macro, {})[fields[2]] = (int(fields[3]), int(fields[4]))
        elif line.startswith("WINDOW "):
            window = int(line.split()[1])
        elif line.startswith("macro_power:") or line.startswith("FAIL"):
            print(line)
            match = re.search(r"(\d+) of (\d+) results differ", line)
            if match:
                wrong = int(match.group(1))
    if result.returncode != 0 or window is None:
        fail(f"harness failed on {stream} (exit {result.returncode})")
    if wrong is None or wrong > 0:
        fail(f"the harness did not drive {stream} as written ({wrong} results differ from its rates)")
    if window <= 0 or not activity:
        fail(f"no streaming window or no macro seen on {stream}")
    return activity, window


def report(name, activity, window, views):
    print(f"\nmacro_power: {name} stream, window of {window} cycles at 1 GHz")
    print(f"  {'macro':<38} {'port':<8} {'edges':>8} {'mW':>7} {'budget':>7}  result")
    misses = []
    worst = {}
    for macro, pins in sorted(activity.items()):
        cell = "fakeregfile_128x64" if "u_regfile" in macro else "fakeram7_128x64"
        energy, leakage = views[cell]
        total = leakage
        other_edges = 0
        other_mw = 0.0
        for pin, (rises, falls) in sorted(pins.items()):
            if pin not in energy:
                fail(f"pin {pin} of {cell} has no internal power in the Liberty")
            rise, fall = energy[pin]
            power = (rises * rise + falls * fall) / (window * PERIOD_NS)
            total += power
            if pin in CLOCK_PINS:
                print(f"  {macro:<38} {pin:<8} {rises + falls:>8} {power:>7.3f}")
            else:
                other_edges += rises + falls
                other_mw += power
        print(f"  {macro:<38} {'pins':<8} {other_edges:>8} {other_mw:>7.3f}")
        print(f"  {macro:<38} {'leakage':<8} {'':>8} {leakage:>7.3f}")
        passed = total <= BUDGET_MW[cell]
        print(f"  {macro:<38} {'total':<8} {'':>8} {total:>7.3f} {BUDGET_MW[cell]:>7.1f}  "
              f"{'pass' if passed else 'FAIL'}")
        if not passed:
            misses.append(f"{macro} {total:.2f} mW")
        worst[cell] = max(worst.get(cell, 0.0), total)
    return misses, worst


def main():
    sys.stdout.reconfigure(line_buffering=True)
    parser = argparse.ArgumentParser()
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()

    flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    work = Path(os.environ.get("WORK_DIR", ROOT / "build/own-checks/macro_power"))
    streams = [("workload", Path(os.environ.get("WORKLOAD_STREAM", ROOT / "tests/cases/workload.txt"))),
               ("all-distinct", Path(os.environ.get("DISTINCT_STREAM", ROOT / "tests/cases/distinct.txt")))]
    work.mkdir(parents=True, exist_ok=True)

    # Energies and leakage of each macro, read from its Liberty view
    views = {}
    for cell in BUDGET_MW:
        path = flow_home / f"platforms/asap7/lib/NLDM/{cell}.lib"
        if not path.is_file():
            fail(f"cannot read {path}")
        views[cell] = read_liberty(path)
        energy, leakage = views[cell]
        clocks = ", ".join(f"{pin} {energy[pin][0]} pJ" for pin in sorted(CLOCK_PINS & set(energy)))
        print(f"macro_power: {cell} charges {clocks} per edge, leakage {leakage:.4f} mW")

    binary = build(work)

    # Run the harness on a stream with one line garbled, which it must refuse
    if arguments.self_test:
        damaged = work / "damaged_workload.txt"
        lines = streams[0][1].read_text().splitlines()
        index = next(number for number, line in enumerate(lines) if line.startswith("cand "))
        fields = lines[index].split()
        fields[4] = fields[4][:2] + "g" + fields[4][3:]
        lines[index] = " ".join(fields)
        damaged.write_text("\n".join(lines) + "\n")
        print(f"macro_power: self-test on {damaged}, line {index + 1} has the bin {fields[4]}")
        result = subprocess.run([str(binary), f"+stream={damaged}"], capture_output=True, text=True)
        refusals = [line for line in result.stdout.splitlines() if line.startswith("FAIL macro_power")]
        print("\n".join(refusals))
        if result.returncode == 0 or not refusals:
            fail("self-test, the harness took a garbled stream")
        print("PASS macro_power: self-test, the harness refused the garbled stream")
        return

    for name, path in streams:
        if not path.is_file():
            fail(f"cannot read the {name} stream {path}")

    summary = []
    misses = []
    for name, path in streams:
        activity, window = simulate(binary, path)
        stream_misses, worst = report(name, activity, window, views)
        misses += [f"{name}: {miss}" for miss in stream_misses]
        summary.append(f"{name} regfile {worst['fakeregfile_128x64']:.2f} mW, "
                       f"store {worst['fakeram7_128x64']:.2f} mW")

    print("\nmacro_power: the macro views are typical only, so every figure is an estimate")
    if misses:
        print(f"FAIL macro_power: {len(misses)} macros over budget in estimates from typical-only views, "
              f"worst per stream: {'; '.join(summary)}")
        sys.exit(1)
    print(f"PASS macro_power: every macro within budget in estimates from typical-only views, "
          f"worst per stream: {'; '.join(summary)}")


if __name__ == "__main__":
    main()
