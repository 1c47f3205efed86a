#!/usr/bin/env bash
# Synthesis estimate and placed timing of a lane unit or the whole lane
# Usage: tests/unit/front/synth.sh TOP ESC_BYTES
# Cells come from the ASAP7 RVT libraries at SS. The SRAM macro and the clock
# gate stay black boxes. Timing is after global placement, fanout repair and
# repair_timing with RVT cells only, with no clock tree: an estimate.
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"

top=$1
esc=${2:-16}
out=build/front/synth/${top}_esc$esc
lib=build/front/lib
nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
mkdir -p "$out" "$lib"

# Unpacked Liberty copies
for group in AO OA SIMPLE INVBUF; do
    source_lib=$(ls $nldm/asap7sc7p5t_${group}_RVT_SS_nldm_*.lib.gz)
    target=$lib/$(basename "$source_lib" .gz)
    [ -f "$target" ] || gunzip -c "$source_lib" > "$target"
done
seq_lib=$nldm/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
ram_lib=$nldm/fakeram_256x128.lib
logic_libs=$(ls $lib/asap7sc7p5t_{AO,OA,SIMPLE,INVBUF}_RVT_SS_*.lib)

rtl=$(ls rtl/jtx_*.sv | grep -v -e jtx_top.sv -e jtx_station -e jtx_ingress_port -e jtx_egress_port \
      -e jtx_desc_broadcast -e jtx_reset_tree -e jtx_span -e jtx_fifo | tr "\n" " ")

# A formatter not yet in rtl/ becomes a one-register stub, so the lane still
# links and times. Its cells are not counted as the formatter's.
rm -f "$out"/stub_fmt_*.sv
if [ ! -f rtl/jtx_fmt_base64.sv ]; then
    cat > "$out/stub_fmt_base64.sv" <<'STUB'
module jtx_fmt_base64 (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         advance,
    input  logic         in_valid,
    input  logic [127:0] in_bytes,
    input  logic [4:0]   in_count,
    input  logic         in_first,
    input  logic         in_last,
    output logic [191:0] text,
    output logic [4:0]   length
);
    always_ff @(posedge clk) begin
        if (advance) begin
            text   <= {in_bytes[63:0] ^ {64{in_first ^ in_last}}, in_bytes};
            length <= in_valid ? in_count : 5'd0;
        end
    end
endmodule
STUB
    rtl="$rtl $out/stub_fmt_base64.sv"
fi
if [ ! -f rtl/jtx_fmt_escape.sv ]; then
    cat > "$out/stub_fmt_escape.sv" <<'STUB'
module jtx_fmt_escape #(
    parameter int ESC_BYTES = 16
) (
    input  logic                    clk,
    input  logic                    scan_en,
    input  logic                    advance,
    input  logic [ESC_BYTES*8-1:0]  in_bytes,
    input  logic [4:0]              in_count,
    output logic [ESC_BYTES*48-1:0] text,
    output logic [7:0]              length
);
    always_ff @(posedge clk) begin
        if (advance) begin
            text   <= {6{in_bytes}};
            length <= {in_count, 3'd0};
        end
    end
endmodule
STUB
    rtl="$rtl $out/stub_fmt_escape.sv"
fi
abc_libs=""
for file in $logic_libs; do
    abc_libs="$abc_libs -liberty $file"
done
dont_use="-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG*"
if grep -q "parameter int ESC_BYTES" rtl/$top.sv; then
    parameters="-G ESC_BYTES=$esc"
else
    parameters=""
fi

cat > "$out/synth.ys" <<YOSYS
read_liberty -lib $ram_lib
read_liberty -lib $seq_lib
read_slang --keep-hierarchy --top $top $parameters $rtl
chformal -remove
hierarchy -top $top
synth -top $top
dfflibmap -liberty $seq_lib $dont_use
abc -script $FLOW_HOME/scripts/abc_speed.script -D 941 $abc_libs $dont_use
opt_clean
tee -o $out/stat.txt stat -liberty $seq_lib $(for file in $logic_libs; do echo -n "-liberty $file "; done)
write_verilog -noattr -noexpr $out/netlist.v
YOSYS
# TIMING_ONLY=1 reuses the netlist of an earlier run
if [ "${TIMING_ONLY:-0}" != 1 ]; then
    yosys -q -l "$out/yosys.log" -s "$out/synth.ys" > /dev/null
fi

grep -E "Chip area|cells$" "$out/stat.txt" | tail -2

# SYNTH_ONLY=1 stops after the cell count
if [ "${SYNTH_ONLY:-0}" = 1 ]; then
    exit 0
fi

# Placed estimate: global placement, wire RC from placement and fanout repair
platform=$FLOW_HOME/platforms/asap7
cat > "$out/timing.tcl" <<OPENROAD
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
foreach file {$logic_libs $seq_lib $ram_lib} {
    read_liberty \$file
}
read_verilog $out/netlist.v
link_design $top
if {[llength [get_cells -hierarchical -filter "ref_name == fakeram_256x128"]] == 0} {
    initialize_floorplan -utilization 45 -aspect_ratio 0.5 -core_space 2 -site asap7sc7p5t
} else {
    # SRAMs upright along the south edge, descriptors west, text banks east
    initialize_floorplan -die_area "0 0 240 125" -core_area "2 2 238 123" -site asap7sc7p5t
    source $platform/openRoad/make_tracks.tcl
    set x 4
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[\$inst getMaster] isBlock]} {
            \$inst setOrient R0
            \$inst setLocation [expr {\$x * 1000}] 4000
            \$inst setPlacementStatus FIRM
            set x [expr {\$x + 30}]
        }
    }
}
source $platform/setRC.tcl
create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty 30 [get_clocks clk]
set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0 -clock clk [all_outputs]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
place_pins -hor_layers M4 -ver_layers M5 -random
global_placement -density 0.6 -skip_io
estimate_parasitics -placement
set_max_fanout 16 [current_design]
repair_design
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -max_passes 200
estimate_parasitics -placement
write_db $out/placed.odb
foreach unit {u_ingress u_desc_table u_token_asm} {
    if {[llength [get_cells -quiet \$unit]] == 0} {
        continue
    }
    puts "=== worst path into \$unit"
    report_checks -path_delay max -to [get_pins -quiet \$unit/*/D] -group_path_count 1 -fields {fanout net} -digits 1
    puts "=== worst paths through the pins of \$unit"
    report_checks -path_delay max -through [get_pins \$unit/*] -group_path_count 8 -endpoint_path_count 1 -format end -digits 1
}
report_checks -path_delay max -group_path_count 5 -fields {fanout net} -digits 1
report_checks -path_delay max -group_path_count 60 -endpoint_path_count 1 -format end -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
exit
OPENROAD
openroad -no_splash -threads 4 -exit "$out/timing.tcl" > "$out/timing.log" 2>&1 || true
grep -E "^worst slack|^tns" "$out/timing.log"
