#!/bin/sh
# Gate-level simulation hook

set -eu

top=$1
file_list=$2
shift 2

# Run four-state with the cell models' timing off, because the netlists carry no delays
exec poppy sim -f "$file_list" --top "$top" -nospecify --threads "${SIMULATION_THREADS:-4}" \
  --build-threads "${SIMULATION_THREADS:-4}" "$@"
