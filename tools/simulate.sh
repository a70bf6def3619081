#!/bin/bash
# Simulation of a file list: simulate.sh rtl|gates FILE_LIST SEED TOP...
set -euo pipefail

kind=$1
files=$2
seed=$3
shift 3

# Netlists run with the kit's cell models and no timing
options=()
if [ "$kind" = gates ]; then
  options+=(-nospecify)
fi

tops=()
for top in "$@"; do
  tops+=(--top "$top")
done

exec "${SIMULATOR:-poppy}" sim "${options[@]}" -f "$files" "${tops[@]}" --seed "$seed"
