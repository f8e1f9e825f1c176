#!/usr/bin/env python3
# Register names of the ECO synthesis

import argparse
import re
import sys
from collections import defaultdict

# Registers that the freeze ECO adds, which the base cannot hold
NEW_REGISTERS = [
    r"g_lane\[\d+\]\.u_lane\.data_frozen",
    r"g_lane\[\d+\]\.u_lane\.update_frozen",
    r"u_axi_regs\.u_core\.freeze_group\[[0-3]\]",
    r"u_axi_regs\.u_core\.freeze_enable",
]

INSTANCE = re.compile(r"^\s*\w+\s+\\(\S+)\s+\(", re.M)
REGISTER = re.compile(r"^(.*)\$(_[A-Z0-9]*DFF[A-Z0-9_]*_)$")
FLAT = re.compile(r"^(.*)\[(\d+)\]\[(\d+)\]$")


def fail(text):
    print(f"FAIL rename_registers: {text}")
    sys.exit(1)


def registers(path):
    found = {}
    with open(path) as file:
        for match in INSTANCE.finditer(file.read()):
            register = REGISTER.match(match.group(1))
            if register:
                found[register.group(1)] = register.group(2)
    if not found:
        fail(f"no register found in {path}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="the base's synthesized netlist")
    parser.add_argument("patched", help="the synthesized netlist of the patched RTL")
    parser.add_argument("output", help="the patched netlist with base names")
    arguments = parser.parse_args()

    base = registers(arguments.base)
    patched = registers(arguments.patched)
    print(f"rename_registers: {len(base)} registers in the base, {len(patched)} in the patched netlist")

    # Size both indices of each two-index array of the base
    width = defaultdict(int)
    rows = defaultdict(int)
    for name in base:
        match = FLAT.match(name)
        if match:
            width[match.group(1)] = max(width[match.group(1)], int(match.group(3)) + 1)
            rows[match.group(1)] = max(rows[match.group(1)], int(match.group(2)) + 1)

    # Find the arrays that the patched synthesis flattened
    # The two syntheses name an unpacked array differently. The base keeps
    # older[i][j], and the patched one numbers the array's bits in order and
    # cuts them into words of equal size: older[0][8*i+j] when it makes one
    # word of the 64 bits, older[k][m] with 8*i+j = 32*k+m when it makes two.
    # An array is taken as flattened when a second index passes the base's
    # width, and then every register of it is renamed.
    flattened = set()
    for name in patched:
        match = FLAT.match(name)
        if match and match.group(1) in width \
                and int(match.group(3)) >= width[match.group(1)] and name not in base:
            flattened.add(match.group(1))

    # Size the words of each flattened array: the base's bits over the
    # patched array's word count
    word = {}
    for array in flattened:
        words = 0
        for name in patched:
            match = FLAT.match(name)
            if match and match.group(1) == array:
                words = max(words, int(match.group(2)) + 1)
        bits = rows[array] * width[array]
        if bits % words:
            fail(f"{array} has {words} words in the patched netlist, which do not divide the base's {bits} bits")
        word[array] = bits // words

    # Map each register of a flattened array to its base name
    renames = {}
    for name in sorted(patched):
        match = FLAT.match(name)
        if not match or match.group(1) not in flattened:
            continue
        array, outer, inner = match.group(1), int(match.group(2)), int(match.group(3))
        if inner >= word[array]:
            fail(f"{name} lies past the {word[array]}-bit words of its flattened array")
        row, column = divmod(outer * word[array] + inner, width[array])
        renames[name] = f"{array}[{row}][{column}]"
    for array in sorted(flattened):
        count = sum(1 for name in renames if name.startswith(array + "["))
        print(f"rename_registers: {array} flattened in {word[array]}-bit words, {count} registers mapped")

    # Prove the mapping one-to-one and onto base registers
    targets = defaultdict(list)
    for name, target in renames.items():
        targets[target].append(name)
    for target, names in targets.items():
        if len(names) > 1:
            fail(f"{', '.join(names)} all map to {target}")
        if target not in base:
            fail(f"{names[0]} maps to {target}, which the base does not hold")
        if target in patched and target not in renames:
            fail(f"{names[0]} maps to {target}, which the patched netlist already holds")
        if patched[names[0]] != base[target]:
            fail(f"{names[0]} is a {patched[names[0]]} and {target} of the base a {base[target]}")

    # Every other register must keep its base name
    new = [re.compile(pattern + "$") for pattern in NEW_REGISTERS]
    added = []
    unmatched = []
    for name in sorted(patched):
        final = renames.get(name, name)
        if final in base:
            continue
        if any(pattern.match(name) for pattern in new):
            added.append(name)
        else:
            unmatched.append(name)
    if unmatched:
        shown = ", ".join(unmatched[:10])
        fail(f"{len(unmatched)} registers of the patched netlist have no partner in the base: {shown}")
    missing = sorted(set(base) - {renames.get(name, name) for name in patched})
    print(f"rename_registers: {len(added)} new registers of the ECO, {len(missing)} base registers not in the patched netlist")
    for name in missing:
        print(f"rename_registers:   gone {name}")

    # Rename the instances in one pass, so that no name is renamed twice
    with open(arguments.patched) as file:
        text = file.read()
    cells = {}
    for name, target in renames.items():
        if name != target:
            cells[name + "$" + patched[name]] = target + "$" + patched[name]
    counts = defaultdict(int)

    def rename(match):
        counts[match.group(1)] += 1
        return "\\" + cells[match.group(1)] + " "

    if cells:
        pattern = re.compile(r"\\(" + "|".join(re.escape(cell) for cell in cells) + r") ")
        text = pattern.sub(rename, text)
    for cell in cells:
        if counts[cell] != 1:
            fail(f"{cell} appears {counts[cell]} times in {arguments.patched}")
    changed = len(cells)
    with open(arguments.output, "w") as file:
        file.write(text)
    print(f"PASS rename_registers: {changed} registers renamed, {arguments.output} written")


if __name__ == "__main__":
    main()
