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
    parser.add_argument("designs", nargs="+")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    for path in args.designs:
        with open(path) as file:
            design = json.load(file)
        moved = repoint(design, args.tree, args.prefix)
        for name in moved["files"] + moved["bench"]["files"]:
            if not name.startswith(args.prefix + "/"):
                sys.exit(f"{path}: {name} is not in {args.tree}")
        with open(os.path.join(args.out, os.path.basename(path)), "w") as file:
            json.dump(moved, file, indent=2)
            file.write("\n")


if __name__ == "__main__":
    main()
