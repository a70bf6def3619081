#!/bin/bash
# Simulation of a file list: simulate.sh rtl|gates FILE_LIST SEED TOP... [+PLUSARG...]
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
plusargs=()
for word in "$@"; do
  case $word in
    +*) plusargs+=("$word") ;;
    *) tops+=(--top "$word") ;;
  esac
done

exec "${SIMULATOR:-poppy}" sim "${options[@]}" -f "$files" "${tops[@]}" --seed "$seed" "${plusargs[@]}"
