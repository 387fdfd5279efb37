#!/usr/bin/env python3
"""Base nets whose wires couple to a clock net

usage: eco_clock_coupled.py BASE_DEF BASE_SPEF THRESHOLD_FF OUTPUT

A net that the ECO routes again leaves its old tracks, and a clock net beside them loses that
coupling: in the first repaired ECO of release 1.1, one weight-store write-data net that gained
a load was routed elsewhere, and two port registers under the clock tap beside its old wire
moved 2.5 ps at SS (the bound is 1 ps). This lists every signal net of the base whose coupling
capacitance to clock nets (the nets that the DEF marks USE CLOCK), summed over the coupling
entries of the base's SPEF, is at least THRESHOLD_FF. flow/bfn_engine/eco_change.tcl gives the
new loads of such a net a copy of its driver instead, so that its wires stay as they are.
A DEF without clock nets, or a SPEF without a name map or coupling entries, fails.
"""

import re
import sys
from collections import defaultdict


def fail(message):
    print(f"eco_clock_coupled: FAIL {message}")
    sys.exit(1)


def clock_nets(path):
    nets = set()
    in_nets = False
    name = None
    with open(path) as channel:
        for line in channel:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            match = re.match(r"^    - (\S+) ", line)
            if match:
                name = match.group(1).replace("\\", "")
            if "+ USE CLOCK" in line and name is not None:
                nets.add(name)
    if not nets:
        fail(f"no clock net in {path}")
    return nets


def coupling(path, clocks):
    names = {}
    found = defaultdict(float)
    entries = 0
    section = None
    with open(path) as channel:
        for line in channel:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if line.startswith("*") and line[1:2].isdigit():
                    key, value = line.split(None, 1)
                    names[key] = value.strip().replace("\\", "")
                    continue
                if not line.strip():
                    continue
                section = None
            if line.startswith("*CAP"):
                section = "cap"
                continue
            if line.startswith(("*RES", "*END", "*D_NET", "*CONN")):
                section = None
                continue
            if section == "cap":
                fields = line.split()
                if len(fields) == 4:
                    # A node is a net's (*ID:N), or a port's by its own name.
                    first, second = (names.get(node.split(":")[0]) if node.startswith("*") else node
                                     for node in fields[1:3])
                    if first is None or second is None:
                        fail(f"unnamed node in coupling entry: {line.strip()}")
                    entries += 1
                    value = float(fields[3]) * 1000.0
                    if first in clocks and second not in clocks:
                        found[second] += value
                    elif second in clocks and first not in clocks:
                        found[first] += value
                elif len(fields) != 3:
                    fail(f"unparsed line in {path}: {line.strip()}")
    if not names:
        fail(f"no name map in {path}")
    if not entries:
        fail(f"no coupling entry in {path}")
    return found


def main():
    if len(sys.argv) != 5:
        print(__doc__.strip().splitlines()[2])
        sys.exit(2)
    def_path, spef_path, threshold, output = sys.argv[1:]
    threshold = float(threshold)
    clocks = clock_nets(def_path)
    found = coupling(spef_path, clocks)
    listed = sorted(((value, name) for name, value in found.items() if value >= threshold), reverse=True)
    with open(output, "w") as channel:
        channel.write("net\tclock_coupling_fF\n")
        for value, name in listed:
            channel.write(f"{name}\t{value:.3f}\n")
    print(f"eco_clock_coupled: {len(clocks)} clock nets, {len(found)} signal nets coupled to them, "
          f"{len(listed)} at {threshold} fF or more, written to {output}")


main()
