#!/usr/bin/env bash
# Four-state simulation of one bench: simulate.sh [--netlist] TOP SOURCE_LIST
set -euo pipefail

options=(--threads 4 --timescale 1ns/1ps --seed 1)
# The cells' specify blocks are left out, since a placed netlist has no delays to annotate.
if [ "${1:-}" = "--netlist" ]; then
  options+=(-nospecify)
  shift
fi
if [ $# -ne 2 ]; then
  echo "usage: $0 [--netlist] TOP SOURCE_LIST" >&2
  exit 2
fi

exec poppy sim "${options[@]}" --top "$1" -f "$2"
