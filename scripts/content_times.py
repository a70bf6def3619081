#!/usr/bin/env python3
"""Give each tracked file the time at which its content last changed, as far as this build knows.

Make compares dates, and a fresh checkout dates every file now. The build folder keeps a table of
each tracked file's digest and time: a file whose content is unchanged gets its recorded time back,
and a changed or new one is recorded with the time it has, so that make redoes only the stages whose
inputs' content changed.
"""

import argparse
import hashlib
import json
import os
import subprocess
import sys
import tempfile

# --adopt records every file at this time (2000-01-01), older than any product of the build
ADOPT_TIME_NS = 946684800 * 10**9


def tracked_files(root):
    listing = subprocess.run(["git", "-C", root, "ls-files", "-z"], capture_output=True)
    if listing.returncode:
        return None
    return [name for name in listing.stdout.decode().split("\0") if name]


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--adopt", action="store_true",
                        help="declare the existing build made from the present content")
    args = parser.parse_args()

    if not os.path.isdir(os.path.join(args.root, ".git")) and not os.path.isfile(os.path.join(args.root, ".git")):
        return 0

    table = {}
    if os.path.exists(args.table) and not args.adopt:
        with open(args.table) as handle:
            table = json.load(handle)

    names = tracked_files(args.root)
    if names is None:
        print("content times: no file list from git, make goes by date")
        return 0

    restored = recorded = 0
    updated = {}
    for name in names:
        path = os.path.join(args.root, name)
        if os.path.islink(path) or not os.path.isfile(path):
            continue
        sha = digest(path)
        mtime = os.stat(path).st_mtime_ns
        known = table.get(name)
        if args.adopt:
            os.utime(path, ns=(ADOPT_TIME_NS, ADOPT_TIME_NS))
            updated[name] = [sha, ADOPT_TIME_NS]
            recorded += 1
        elif known and known[0] == sha:
            if known[1] != mtime:
                os.utime(path, ns=(known[1], known[1]))
                restored += 1
            updated[name] = known
        else:
            updated[name] = [sha, mtime]
            recorded += 1

    os.makedirs(os.path.dirname(os.path.abspath(args.table)), exist_ok=True)
    # Parallel makes may run this at once: write a new table and move it in place.
    handle, temporary = tempfile.mkstemp(dir=os.path.dirname(os.path.abspath(args.table)))
    os.chmod(temporary, 0o644)
    with os.fdopen(handle, "w") as out:
        json.dump(updated, out, sort_keys=True, indent=0)
    os.replace(temporary, args.table)
    print(f"content times: {restored} restored, {recorded} recorded")
    return 0


if __name__ == "__main__":
    sys.exit(main())
