#!/usr/bin/env python3
"""Print the content key of one level's sign-off run, or nothing where none can be given.

make signoff keeps a level's earlier run that passed or stood open while this key is unchanged. The
key is a digest of the sign-off command's version, what its lock comparison prints, and the tracked
files that build and judge the level:
- the given parts of the checkout (with eco/ for the final revision's configurations);
- without prose (.rst and .md files) and this script, which no build step or run reads;
- for a partition, without the top's own files (its settings, constraints, design file and sign-off
  configurations), which no partition's build or run reads;
- of signoff/pending, only the rows that the sign-off command reads for this run (NAME:CHECK keys
  whose NAME covers the configuration file's name, or for the final revision that name with -final,
  as its configurations name their runs); other rows are the project's own.
Where any of those files differs from the commit (changed, staged or untracked), it prints nothing,
so that the run is made and not kept.
"""

import argparse
import fnmatch
import hashlib
import os
import subprocess
import sys


def git(root, *args):
    result = subprocess.run(["git", "-C", root, *args], capture_output=True, text=True)
    if result.returncode:
        sys.exit(f"signoff_key: git {' '.join(args)} failed: {result.stderr.strip()}")
    return result.stdout


def command_output(*args):
    result = subprocess.run(list(args), capture_output=True, text=True)
    return f"{' '.join(args)} exit {result.returncode}\n{result.stdout}{result.stderr}"


def pending_rows(path, names):
    """Rows whose NAME covers one of the run's names: its file's name, or that name with the variant."""
    rows = []
    with open(path) as handle:
        for line in handle:
            fields = line.split(None, 1)
            if not fields or fields[0].startswith("#") or ":" not in fields[0]:
                continue
            name = fields[0].split(":", 1)[0]
            if any(fnmatch.fnmatchcase(run_name, name) for run_name in names):
                rows.append(line)
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--root", required=True)
    parser.add_argument("--config", required=True, help="signoff/NAME.toml or signoff/final/NAME.toml")
    parser.add_argument("--top", required=True, help="the top's design name")
    parser.add_argument("--parts", required=True, help="folders and files that build the levels")
    args = parser.parse_args()

    level = os.path.splitext(os.path.basename(args.config))[0]
    final = os.path.dirname(args.config).endswith("final")
    parts = args.parts.split() + (["eco"] if final else [])
    # Prose (.rst, .md) and this script are read by no build step or sign-off run.
    specs = list(parts) + [":(exclude)signoff/pending", ":(exclude,glob)**/*.rst",
                           ":(exclude,glob)**/*.md", ":(exclude)scripts/signoff_key.py"]
    if level != args.top:
        top = args.top
        specs += [f":(exclude)flow/{top}", f":(exclude,glob)constraints/{top}.*",
                  f":(exclude)designs/{top}.json", f":(exclude,glob)signoff/{top}.*",
                  f":(exclude)signoff/final/{top}.toml"]

    if git(args.root, "status", "--porcelain", "--", *parts):
        return 0
    listing = git(args.root, "ls-files", "-s", "--", *specs)
    if not listing:
        sys.exit("signoff_key: no tracked files in " + " ".join(parts))

    sha = hashlib.sha256()
    sha.update(command_output("signoff", "--version").encode())
    sha.update(command_output("signoff", "lock").encode())
    sha.update(listing.encode())
    names = [level, level + "-final"] if final else [level]
    sha.update("".join(pending_rows(os.path.join(args.root, "signoff", "pending"), names)).encode())
    print(sha.hexdigest())
    return 0


if __name__ == "__main__":
    sys.exit(main())
