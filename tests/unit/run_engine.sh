#!/usr/bin/env bash
# Engine unit testbench: case files from the reference model, one build, then each run
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${ENGINE_WORK:-$root/build/unit/engine}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
mkdir -p "$work/cases"

for name in rate random geometry truncation carry early large narrow edges planes; do
    python3 "$root/tests/unit/engine_cases.py" "$name" "$work/cases/$name" --seed 1 || exit 1
done

rtl="edec_engine edec_inbuf edec_unstuff edec_mqdec edec_ctx_table edec_ctxsel edec_bitmap edec_sequencer
     edec_packer edec_sram edec_clock_gate"
sources=()
for module in $rtl; do
    sources+=("$root/rtl/$module.sv")
done

verilator --binary --timing -j 4 --assert --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
    -Mdir "$work/obj" \
    --top-module edec_engine_tb -o tb \
    -v "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" -v "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
    -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "${sources[@]}" "$root/tests/unit/edec_engine_tb.sv" > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; exit 1; }

# Case, then plusargs: pressure 0 returns output credits at once, 1 after random holds, 2 adds
# 2,000-cycle stalls; spacing 1 spreads the input beats; rate 1 requires one decision per cycle, rate 2
# holds each block to its entry in the case's block list; the simulator's own plusargs start every
# flip-flop and memory from random values.
runs=(
    "rate +rate=1"
    "narrow +rate=1"
    "random"
    "random +pressure=1 +spacing=1 +seed=2"
    "random +pressure=2 +spacing=1 +seed=3"
    "geometry +pressure=1 +seed=4"
    "truncation +pressure=2 +spacing=1 +seed=5"
    "carry"
    "carry +pressure=1 +spacing=1 +seed=6"
    "early +pressure=1 +spacing=1 +seed=7"
    "large +spacing=1 +seed=8"
    "large +pressure=2 +seed=9"
    "geometry +pressure=2 +seed=10 +verilator+rand+reset+2 +verilator+seed+10"
    "truncation +pressure=1 +spacing=1 +seed=11 +verilator+rand+reset+2 +verilator+seed+11"
    "edges +rate=2"
    "edges +pressure=1 +spacing=1 +seed=12 +verilator+rand+reset+2 +verilator+seed+12"
    "planes +rate=2 +verilator+rand+reset+2 +verilator+seed+13"
    "planes +pressure=2 +spacing=1 +seed=14"
)

passed=0
failed=0
for run in "${runs[@]}"; do
    read -r name plusargs <<< "$run"
    log="$work/$(echo "$run" | tr -d '+' | tr ' =' '_-').log"
    "$work/obj/tb" "+case=$work/cases/$name" $plusargs > "$log" 2>&1
    status=$?
    result=$(grep '^RESULT' "$log")
    if [ $status -eq 0 ] && [[ "$result" == *" errors=0" ]]; then
        passed=$((passed + 1))
        echo "pass $run: ${result#RESULT }"
    else
        failed=$((failed + 1))
        echo "FAIL $run: see $log"
    fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
