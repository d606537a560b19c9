#!/usr/bin/env bash
# Four-state run of the unknown-output check: xcheck_sim.sh FILES.f TOP SEED LOG CACHE_DIR
set -uo pipefail

if [ $# -ne 5 ]; then
    echo "usage: $0 FILES.f TOP SEED LOG CACHE_DIR" >&2
    exit 2
fi
files=$1
top=$2
seed=$3
log=$4
cache=$5

# Cell models run without their timing, so a netlist starts from X and settles in zero delay.
mkdir -p "$cache"
poppy sim -f "$files" --top "$top" --seed "$seed" -nospecify --threads 1 --build-threads 4 --cache "$cache" \
    > "$log" 2>&1
