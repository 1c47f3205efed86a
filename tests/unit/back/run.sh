#!/usr/bin/env bash
# Build and run the back-half unit testbench with Verilator
# usage: [SEEDS=N] [BACK_BUILD=DIR] run.sh [TEST ...]   (default: every test, seed 1)
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BACK_BUILD:-$root/build/back}/sim
mkdir -p "$out"

verilator --binary --timing -j 4 -Wno-fatal -Wno-LATCH -Wno-MULTIDRIVEN \
    --assert --top-module jtx_back_tb --Mdir "$out/obj" -o jtx_back_tb \
    "$root"/tb/models/fakeram_256x128.v "$root"/tb/models/ICGx1_ASAP7_75t_R.v \
    "$root"/rtl/jtx_clock_gate.sv "$root"/rtl/jtx_sram_256x128.sv \
    "$root"/rtl/jtx_text_packer.sv "$root"/rtl/jtx_text_scatter.sv \
    "$root"/rtl/jtx_text_ring.sv "$root"/rtl/jtx_lane_egress.sv \
    "$root"/tests/unit/back/jtx_back_tb.sv > "$out/build.log" 2>&1 || {
    tail -40 "$out/build.log"
    exit 1
}

tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
    tests=(random ready_high stall rate latency tiny ready_pattern)
fi
seeds=${SEEDS:-1}

# Figures from seed 1, and every seed that fails
status=0
for test in "${tests[@]}"; do
    passed=0
    for seed in $(seq 1 "$seeds"); do
        log=$out/$test.$seed.log
        "$out/obj/jtx_back_tb" "+test=$test" "+seed=$seed" > "$log" 2>&1 || true
        verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1 || true)
        if grep -q "Assertion failed\|%Error" "$log"; then
            verdict="BENCH FAIL (assertion or error)"
        fi
        if [ "$seed" -eq 1 ]; then
            echo "$test: $verdict"
            grep -E "^FIGURE|^stall round|^EVENTS|^pattern" "$log" || true
        fi
        case $verdict in
            "BENCH PASS") passed=$((passed + 1)) ;;
            *)
                status=1
                [ "$seed" -eq 1 ] || echo "$test seed $seed: $verdict"
                grep -m5 "FAIL\|Assertion\|Error" "$log" || true
                ;;
        esac
    done
    if [ "$seeds" -gt 1 ]; then
        echo "$test: $passed of $seeds seeds pass"
    fi
done
# The bench must reject a run in which one expected byte is wrong
if [ ${#@} -eq 0 ]; then
    log=$out/broken.log
    "$out/obj/jtx_back_tb" +test=random +seed=1 +break=1000 > "$log" 2>&1 || true
    if grep -q "^BENCH FAIL" "$log"; then
        echo "random with byte 1000 expected wrong: fails as it must"
        grep -m1 "^BENCH FAIL cycle" "$log" || true
    else
        echo "random with byte 1000 expected wrong: PASSED, the bench checks nothing"
        status=1
    fi
fi

# Four-state run: no control output may be unknown after reset
if [ ${#@} -eq 0 ]; then
    iverilog -g2012 -o "$out/icarus.vvp" -s jtx_back_tb \
        "$root"/tb/models/fakeram_256x128.v "$root"/tb/models/ICGx1_ASAP7_75t_R.v \
        "$root"/rtl/jtx_clock_gate.sv "$root"/rtl/jtx_sram_256x128.sv \
        "$root"/rtl/jtx_text_packer.sv "$root"/rtl/jtx_text_scatter.sv \
        "$root"/rtl/jtx_text_ring.sv "$root"/rtl/jtx_lane_egress.sv \
        "$root"/tests/unit/back/jtx_back_tb.sv > "$out/icarus_build.log" 2>&1 || {
        echo "icarus: build failed"
        grep -m5 "error" "$out/icarus_build.log" || true
        exit 1
    }
    for test in random latency; do
        log=$out/icarus_$test.log
        vvp -n "$out/icarus.vvp" "+test=$test" +seed=1 > "$log" 2>&1 || true
        verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1)
        echo "icarus $test: $verdict"
        case $verdict in
            "BENCH PASS") ;;
            *) status=1; grep -m5 "FAIL" "$log" || true ;;
        esac
    done
fi

exit $status
