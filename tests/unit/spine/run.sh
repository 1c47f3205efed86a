#!/usr/bin/env bash
# Spine unit bench: jtx_top with stand-in lanes, built with Verilator
# usage: run.sh [TEST ...]   (default: every run; extra plusargs in PLUSARGS, SPAN_STAGES=2 for a mid-span register)
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/spine
span_stages=${SPAN_STAGES:-1}
build=$root/build/spine/sim$span_stages
mkdir -p "$build"

sources=(
    "$here/spine_tb_pkg.sv"
    "$root/tb/models/ICGx1_ASAP7_75t_R.v"
    "$root/rtl/jtx_clock_gate.sv"
    "$root/rtl/jtx_fifo.sv"
    "$root/rtl/jtx_span.sv"
    "$root/rtl/jtx_reset_tree.sv"
    "$root/rtl/jtx_ingress_port.sv"
    "$root/rtl/jtx_desc_broadcast.sv"
    "$root/rtl/jtx_station.sv"
    "$root/rtl/jtx_egress_port.sv"
    "$root/rtl/jtx_top.sv"
    "$here/jtx_lane_standin.sv"
    "$here/spine_tb.sv"
)

verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps -GSPAN_STAGES=$span_stages --top-module spine_tb -Mdir "$build/obj" -o spine_tb "${sources[@]}" > "$build/build.log" 2>&1 \
    || { tail -40 "$build/build.log"; exit 1; }

runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
    runs=("test=random seed=1" "test=random seed=2" "test=random seed=3" "test=rate" "test=config"
          "test=reset" "test=latency")
fi

status=0
for run in "${runs[@]}"; do
    name=${run// /_}
    args=()
    for word in $run ${PLUSARGS:-}; do
        args+=("+$word")
    done
    if timeout 120 "$build/obj/spine_tb" "${args[@]}" +verilator+quiet > "$build/$name.log" 2>&1 && grep -q "^BENCH PASS" "$build/$name.log" && ! grep -q "BENCH FAIL" "$build/$name.log"; then
        echo "PASS  $run"
    else
        echo "FAIL  $run  ($build/$name.log)"
        status=1
    fi
    grep "^FIGURE" "$build/$name.log" | sed 's/^/      /' || true
done
exit $status
