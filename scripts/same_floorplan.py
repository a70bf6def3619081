#!/usr/bin/env python3
"""Floorplan inputs and floorplan DEFs of the base and final revisions, compared."""

import argparse
import collections
import filecmp
import os
import re
import sys

# DEF sections that belong to the netlist. Of the components only the placed ones count: macros, partitions,
# taps and cells placed by hand, and never the unplaced logic.
NETLIST_SECTIONS = {"NETS", "SCANCHAINS"}
PLACED = {"PLACED", "FIXED", "FIRM", "COVER"}
SHOWN = 3
HEADER = "DIEAREA, ROW, TRACKS"

# A supply net or pin is one long statement. It is compared by its wires and ports, each under its name,
# so that a report shows the part that moved.
SPLIT = {
    "SPECIALNETS": re.compile(r" (?=NEW |\+ ROUTED |\+ FIXED |\+ COVER |\+ SHIELD )"),
    "PINS": re.compile(r" (?=\+ PORT )"),
}


def tree_files(root, path):
    full = os.path.join(root, path)
    if os.path.isfile(full):
        return {path}
    found = set()
    for folder, subfolders, names in os.walk(full):
        subfolders[:] = [name for name in subfolders if name != "__pycache__"]
        for name in names:
            found.add(os.path.relpath(os.path.join(folder, name), root))
    return found


def compare_inputs(base, final, inputs):
    failures = []
    for path in inputs:
        base_files = tree_files(base, path)
        final_files = tree_files(final, path)
        if not base_files and not final_files:
            failures.append(f"input {path}: found in neither revision")
        for name in sorted(base_files - final_files):
            failures.append(f"input {name}: only in the base revision")
        for name in sorted(final_files - base_files):
            failures.append(f"input {name}: only in the final revision")
        for name in sorted(base_files & final_files):
            if not filecmp.cmp(os.path.join(base, name), os.path.join(final, name), shallow=False):
                failures.append(f"input {name}: differs between the revisions")
    return failures


def def_statements(path):
    """Statements of a DEF by section, whitespace normalised, netlist sections left out."""
    sections = collections.defaultdict(collections.Counter)
    section = HEADER
    statement = []
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words or words[0] == "#":
                continue
            if section == HEADER and len(words) == 3 and words[2] == ";" and words[1].isdigit() \
                    and words[0] not in ("ROW", "TRACKS"):
                section = words[0]
                continue
            if words[0] == "END" and len(words) == 2 and words[1] == section:
                section = HEADER
                continue
            if words[:2] == ["END", "DESIGN"]:
                break
            statement.extend(words)
            if words[-1] != ";":
                continue
            text = " ".join(statement)
            statement = []
            if section in NETLIST_SECTIONS:
                continue
            if section == "COMPONENTS":
                if not PLACED & set(text.split()):
                    continue
                sections["COMPONENTS (placed)"][text] += 1
            elif section in SPLIT:
                name = " ".join(text.split()[:2])
                for part in SPLIT[section].split(text):
                    sections[section][part if part.startswith(name) else f"{name} {part}"] += 1
            else:
                sections[section][text] += 1
    return sections


def compare_defs(name, base_def, final_def):
    failures = []
    notes = []
    for path in (base_def, final_def):
        if not os.path.isfile(path):
            return [f"{name}: no floorplan DEF at {path}"], notes
    base = def_statements(base_def)
    final = def_statements(final_def)
    for section in sorted(set(base) | set(final)):
        only_base = base[section] - final[section]
        only_final = final[section] - base[section]
        count = sum(base[section].values())
        if not only_base and not only_final:
            notes.append(f"{name} {section}: {count} statements the same")
            continue
        failures.append(f"{name} {section}: {sum(only_base.values())} statements only in the base, "
                        f"{sum(only_final.values())} only in the final revision")
        for label, items in (("base", only_base), ("final", only_final)):
            for text in sorted(items)[:SHOWN]:
                failures.append(f"{name} {section}: {label}: {text[:160]}")
    return failures, notes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="root of the base revision")
    parser.add_argument("--final", required=True, help="root of the final revision")
    parser.add_argument("--inputs", nargs="*", default=[], help="files and folders that the floorplan stage reads")
    parser.add_argument("--def", dest="defs", nargs=3, action="append", default=[],
                        metavar=("LEVEL", "BASE_DEF", "FINAL_DEF"))
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    failures = compare_inputs(args.base, args.final, args.inputs)
    notes = [f"{len(args.inputs)} floorplan inputs compared"]
    for name, base_def, final_def in args.defs:
        level_failures, level_notes = compare_defs(name, base_def, final_def)
        failures += level_failures
        notes += level_notes
    if not args.inputs and not args.defs:
        failures.append("nothing to compare")

    verdict = "FAIL" if failures else "PASS"
    lines = [f"note {text}" for text in notes] + [f"FAIL {text}" for text in failures]
    lines.append(f"SAME FLOORPLAN {verdict}: {len(args.defs)} levels, {len(failures)} failures")
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if not line.startswith("note")))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
