#!/bin/bash
# ============================================================================
# two_state_sim.sh    A two-state simulation: poppy's Verilator interface
# ============================================================================
#
#   tools/two_state_sim.sh -top NAME [FILES and build options] [+plusargs]
#
# Builds NAME with poppy's Verilator interface, which starts every variable
# and memory word at a known value, and runs it with the plusargs. It takes
# the arguments that the four-state simulator takes from the project's
# scripts, so that a check can be fed a simulator that starts variables
# known (make fault-four-state-probe). One build thread, so that runs repeat.

set -euo pipefail

top=""
build=()
plusargs=()
while [ $# -gt 0 ]; do
    case "$1" in
        -top|--top|--top-module) top=$2; shift 2 ;;
        +define+*|+incdir+*|+libext+*|+timescale+*) build+=("$1"); shift ;;
        +*) plusargs+=("$1"); shift ;;
        *) build+=("$1"); shift ;;
    esac
done
if [ -z "$top" ]; then
    echo "two_state_sim.sh: no -top NAME given" >&2
    exit 2
fi

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
if ! poppy verilate --binary --build-jobs 1 -Wno-fatal --top-module "$top" -Mdir "$work" \
        "${build[@]}" >"$work/build.log" 2>&1; then
    cat "$work/build.log" >&2
    exit 1
fi
"$work/V$top" "${plusargs[@]}"
