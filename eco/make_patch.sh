#!/bin/bash
# Write eco/final.patch, the final revision's RTL change, as the diff of rtl/ between two revisions
# Usage: eco/make_patch.sh BASE FINAL, for example eco/make_patch.sh main final-rtl
set -euo pipefail

root=$(git rev-parse --show-toplevel)
base=$(git -C "$root" rev-parse --short "${1:?base revision}")
final=$(git -C "$root" rev-parse --short "${2:?final revision}")

{
  echo "Made by eco/make_patch.sh from $base (base) to $final (final); apply with patch -p1 in the repository root."
  echo
  git -C "$root" diff --no-color --no-ext-diff "$base" "$final" -- rtl/
} > "$root/eco/final.patch"
