#!/usr/bin/env python3
"""Copies of a floorplan DEF for the floorplan comparison's case: faults.def with physical faults, netlist.def
with netlist changes alone."""

import os
import re
import sys


def main():
    source, folder = sys.argv[1], sys.argv[2]
    with open(source) as file:
        lines = file.read().split("\n")
    os.makedirs(folder, exist_ok=True)

    # Physical faults
    # The die 0.27 um taller, one SRAM one site east, one signal pin two tracks along its edge and one strap
    # segment of the grid gone
    faults = list(lines)
    done = set()
    section = None
    for number, line in enumerate(faults):
        words = line.split()
        if len(words) == 3 and words[2] == ";" and words[1].isdigit():
            section = words[0]
        if words[:1] == ["DIEAREA"] and "die" not in done:
            x0, y0, x1, y1 = map(int, re.findall(r"-?\d+", line))
            faults[number] = f"DIEAREA ( {x0} {y0} ) ( {x1} {y1 + 270} ) ;"
            done.add("die")
        elif section == "COMPONENTS" and "fakeram" in line and "+ FIXED (" in line and "sram" not in done:
            faults[number] = re.sub(r"\( (\d+) (\d+) \)", lambda m: f"( {int(m.group(1)) + 54} {m.group(2)} )", line)
            done.add("sram")
        elif section == "PINS" and "+ PLACED (" in line and "pin" not in done:
            faults[number] = re.sub(r"\( (\d+) (\d+) \)", lambda m: f"( {int(m.group(1)) + 72} {m.group(2)} )", line)
            done.add("pin")
        elif section == "SPECIALNETS" and words[:1] == ["NEW"] and "strap" not in done:
            faults[number] = None
            done.add("strap")
    if done != {"die", "sram", "pin", "strap"}:
        sys.exit(f"{source}: faults not all put in, only {sorted(done)}")
    with open(os.path.join(folder, "faults.def"), "w") as file:
        file.write("\n".join(line for line in faults if line is not None))

    # Netlist changes
    # One net gone, with the count of nets, and one unplaced cell on another master
    netlist = list(lines)
    done = set()
    section = None
    for number, line in enumerate(netlist):
        words = line.split()
        if len(words) == 3 and words[2] == ";" and words[1].isdigit():
            section = words[0]
            if section == "NETS":
                netlist[number] = f"NETS {int(words[1]) - 1} ;"
                net_start = number + 1
        elif section == "COMPONENTS" and len(words) == 4 and words[0] == "-" and "cell" not in done:
            netlist[number] = f"    - {words[1]} BUFx2_ASAP7_75t_R ;"
            done.add("cell")
    end = next(number for number in range(net_start, len(netlist)) if netlist[number].rstrip().endswith(";"))
    del netlist[net_start:end + 1]
    if "cell" not in done:
        sys.exit(f"{source}: no unplaced cell found")
    with open(os.path.join(folder, "netlist.def"), "w") as file:
        file.write("\n".join(netlist))


if __name__ == "__main__":
    main()
