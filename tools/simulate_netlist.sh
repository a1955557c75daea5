#!/usr/bin/env bash
# Netlist simulation in Poppy
set -euo pipefail

top=$1
file_list=$2
shift 2

# Run four-state from X with the cell models untimed
exec poppy sim -f "$file_list" --top "$top" --timescale 1ns/1ps -nospecify "$@"
