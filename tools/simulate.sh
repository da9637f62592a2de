#!/bin/bash
# Netlist simulation for the project's checks
#
# Usage: tools/simulate.sh [--top NAME] [--define NAME[=VALUE]] [--include DIR]
#     [--work DIR] [--threads N] [--activity FILE --scope PATH --from NS] [--until NS]
#     SOURCE... [+PLUSARG...]
# The run is four-state from an unknown start, with the cells' timing off.

set -euo pipefail

simulator=${SIM:-poppy}
arguments=(sim -nospecify)
threads=1
work=""
activity=()
until_ns=""

# Ticks are picoseconds, the precision of every source's timescale.
ticks() {
    awk -v ns="$1" 'BEGIN { printf "%d", ns * 1000 + 0.5 }'
}

while [ $# -gt 0 ]; do
    case $1 in
        --top) arguments+=(--top "$2"); shift 2 ;;
        --define) arguments+=("-D$2"); shift 2 ;;
        --include) arguments+=("+incdir+$2"); shift 2 ;;
        --work) work=$2; shift 2 ;;
        --threads) threads=$2; shift 2 ;;
        --activity) activity+=(--activity "$2"); shift 2 ;;
        --scope) activity+=(--activity-scope "$2"); shift 2 ;;
        --from) activity+=(--activity-from "$(ticks "$2")"); shift 2 ;;
        --until) until_ns=$2; shift 2 ;;
        --*) echo "simulate.sh: unknown option $1" >&2; exit 2 ;;
        *) arguments+=("$1"); shift ;;
    esac
done

arguments+=(--threads "$threads" --build-threads "$threads")
if [ -n "$work" ]; then
    mkdir -p "$work"
    arguments+=(--cache "$work")
fi
if [ -z "$until_ns" ]; then
    exec "$simulator" "${arguments[@]}" "${activity[@]}"
fi

# A run cut off at its time limit exits 1, as a failed one does. Its status
# file tells them apart: errors on the first line, the way it ended on the second.
status_file=$(mktemp)
trap 'rm -f "$status_file"' EXIT
arguments+=(-timeout "$(ticks "$until_ns")" --status "$status_file" --status-ended)
status=0
"$simulator" "${arguments[@]}" "${activity[@]}" || status=$?
read -r _ errors < <(sed -n 1p "$status_file")
read -r ending _ < <(sed -n 2p "$status_file")
if [ "$status" -eq 1 ] && [ "${errors:-1}" = 0 ] && [ "${ending:-}" = timeout ]; then
    echo "simulate.sh: stopped at $until_ns ns as asked"
    exit 0
fi
exit "$status"
