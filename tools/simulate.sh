#!/usr/bin/env bash
# Four-state simulation of one bench: simulate.sh [--netlist] TOP SOURCE_LIST [-DNAME | -GNAME=VALUE | +PLUSARG]...
set -euo pipefail

options=(--threads 4 --timescale 1ns/1ps --seed 1)
# The cells' specify blocks are left out, since a placed netlist has no delays to annotate.
if [ "${1:-}" = "--netlist" ]; then
  options+=(-nospecify)
  shift
fi
if [ $# -lt 2 ]; then
  echo "usage: $0 [--netlist] TOP SOURCE_LIST [-DNAME | -GNAME=VALUE | +PLUSARG]..." >&2
  exit 2
fi
top=$1
list=$2
shift 2

# Macros, parameters of the top and plusargs of the run
for argument in "$@"; do
  case "$argument" in
    -D?* | -G?*=* | +?*) ;;
    *)
      echo "$0: $argument is not a macro (-DNAME), a parameter (-GNAME=VALUE) or a plusarg" >&2
      exit 2
      ;;
  esac
done

exec poppy sim "${options[@]}" --top "$top" -f "$list" "$@"
