#!/usr/bin/env python3
"""Design files of a revision built in a copy of the project, with their paths pointing into the copy."""

import argparse
import json
import os
import sys


def repoint(value, tree, prefix):
    if isinstance(value, dict):
        return {key: repoint(item, tree, prefix) for key, item in value.items()}
    if isinstance(value, list):
        return [repoint(item, tree, prefix) for item in value]
    # Only paths of files that the copy holds move; the specification in doc/ stays the checkout's.
    if isinstance(value, str) and not os.path.isabs(value) and os.path.isfile(os.path.join(tree, value)):
        return os.path.join(prefix, value)
    return value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tree", required=True, help="the copy of the project")
    parser.add_argument("--prefix", required=True, help="the copy's path from the project's root")
    parser.add_argument("--out", required=True)
    parser.add_argument("--define", action="append", default=[], help="a bench define of the revision")
    parser.add_argument("--swap-run", nargs=2, action="append", default=[], metavar=("OLD", "NEW"),
                        help="a bench run that the revision replaces")
    parser.add_argument("designs", nargs="+")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    for path in args.designs:
        with open(path) as file:
            design = json.load(file)
        moved = repoint(design, args.tree, args.prefix)
        bench = moved["bench"]
        if args.define:
            bench["defines"] = bench.get("defines", []) + args.define
        for old, new in args.swap_run:
            if old not in bench["plusargs"]:
                sys.exit(f"{path}: no bench run {old!r} to replace")
            bench["plusargs"] = [new if run == old else run for run in bench["plusargs"]]
        for name in moved["files"] + moved["bench"]["files"]:
            if not name.startswith(args.prefix + "/"):
                sys.exit(f"{path}: {name} is not in {args.tree}")
        with open(os.path.join(args.out, os.path.basename(path)), "w") as file:
            json.dump(moved, file, indent=2)
            file.write("\n")


if __name__ == "__main__":
    main()
