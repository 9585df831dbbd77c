#!/bin/sh
# Elaboration hook for four-state checks

set -eu

top=$1
output=$2
file_list=$3
shift 3

# Keep the hierarchy and its names, and hand x on as gates do: a condition at x gives x in the bits in which
# its arms differ, where a simulation of the source would take one arm. The remaining arguments are Liberty
# files, whose cells stay instances.
libraries=""
for library in "$@"; do
  libraries="$libraries --lib $library"
done

exec gatesyn elab --top "$top" --x-through --keep-hier --names --threads "${SIMULATION_THREADS:-4}" \
  $libraries -o "$output" $(cat "$file_list")
