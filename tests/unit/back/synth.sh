#!/usr/bin/env bash
# Trial synthesis of the lane's back half at SS, with ideal wires and clock, 30 ps uncertainty and 5% late derate
# usage: [BACK_BUILD=DIR] synth.sh [MODULE ...]   (default: the four back-half modules and their trial top)
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BACK_BUILD:-$root/build/back}
lib=$build/lib
mkdir -p "$lib"

modules=("$@")
if [ ${#modules[@]} -eq 0 ]; then
    modules=(jtx_text_packer jtx_text_scatter jtx_text_ring jtx_lane_egress jtx_back_trial)
fi

# The four modules wired as the lane wires them, for paths that cross them
mkdir -p "$build/rtl"
cat > "$build/rtl/jtx_back_trial.sv" <<'SV'
module jtx_back_trial (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         tok_valid,
    output logic         tok_ready,
    input  logic [511:0] tok_data,
    input  logic [6:0]   tok_count,
    input  logic         tok_last,
    input  logic         tok_user,
    output logic [255:0] text_tdata,
    output logic [31:0]  text_tkeep,
    output logic         text_tlast,
    output logic         text_tuser,
    output logic         text_valid,
    input  logic         text_ready
);
    logic         cut_release;
    logic [9:0]   read_block;
    logic         send_valid;
    logic [255:0] send_data;
    logic [9:0]   send_block;
    logic [5:0]   send_count;
    logic         send_cut;
    logic         send_last;
    logic         send_user;
    logic         bank_phase;
    logic [1:0]   slot_valid;
    logic [15:0]  slot_address;
    logic [511:0] slot_data;
    logic         cut_valid;
    logic [9:0]   cut_block;
    logic [5:0]   cut_count;
    logic         cut_last;
    logic         cut_user;
    logic [9:0]   commit_block;
    logic [1:0]   read_enable;
    logic [7:0]   read_address;
    logic [511:0] read_data;

    jtx_text_packer u_packer (.*);
    jtx_text_scatter u_scatter (.*);
    jtx_text_ring u_ring (.*);
    jtx_lane_egress u_egress (.*);
endmodule
SV

# Liberty copies, unpacked once
nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
for group in AO OA INVBUF SIMPLE; do
    for vt in RVT LVT; do
        for packed in "$nldm"/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz; do
            plain=$lib/$(basename "$packed" .gz)
            [ -f "$plain" ] || gunzip -c "$packed" > "$plain"
        done
    done
done
for vt in RVT LVT; do
    [ -f "$lib/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib" ] || cp "$nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib" "$lib/"
done
[ -f "$lib/fakeram_256x128.lib" ] || cp "$nldm/fakeram_256x128.lib" "$lib/"

# Mapping as the lane flow does it: LVT cells, Kogge-Stone carries, the kit's
# area script for abc at the clock period, and the flow's unused cells
map_libs=$(ls "$lib"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_LVT_SS_*.lib)
seq_lib=$lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
ram_lib=$lib/fakeram_256x128.lib
abc_libs=""
stat_libs=""
dont_use=""
for l in $map_libs; do
    abc_libs="$abc_libs -liberty $l"
done
for l in $map_libs $seq_lib $lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib; do
    stat_libs="$stat_libs -liberty $l"
done
for pattern in '*x1p*_ASAP7*' '*xp*_ASAP7*' 'SDF*' 'ICG*' 'DFFHQx4*'; do
    dont_use="$dont_use -dont_use $pattern"
done

for top in "${modules[@]}"; do
    out=$build/synth/$top
    mkdir -p "$out"
    sources=$root/rtl/$top.sv
    if [ "$top" = jtx_back_trial ]; then
        sources="$root/rtl/jtx_text_packer.sv $root/rtl/jtx_text_scatter.sv $root/rtl/jtx_text_ring.sv"
        sources="$sources $root/rtl/jtx_lane_egress.sv $build/rtl/jtx_back_trial.sv"
    fi

    cat > "$out/abc.constr" <<CONSTR
set_driving_cell BUFx2_ASAP7_75t_L
set_load 3.898
CONSTR

    cat > "$out/synth.ys" <<YS
read_liberty -lib $seq_lib
read_liberty -lib $lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty -lib $ram_lib
read_slang -D SYNTHESIS --ignore-assertions --top $top $root/rtl/jtx_clock_gate.sv $root/rtl/jtx_sram_256x128.sv $sources
hierarchy -top $top
synth -top $top -flatten -noabc -extra-map $FLOW_HOME/platforms/common/lcu_kogge_stone.v
opt -purge
splitnets
rename -wire t:\$_*DFF*
dfflibmap -liberty $seq_lib $dont_use
opt
setundef -zero
abc -script $FLOW_HOME/scripts/abc_area.script $abc_libs $dont_use -constr $out/abc.constr -D 941
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
stat $stat_libs
write_verilog -noattr $out/netlist.v
YS
    yosys -q -l "$out/yosys.log" "$out/synth.ys" > /dev/null

    cat > "$out/sta.tcl" <<TCL
foreach l [glob $lib/*.lib] {
    read_liberty \$l
}
read_verilog $out/netlist.v
link_design $top
create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_timing_derate -late 1.05
set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0 -clock clk [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [delete_from_list [all_inputs] [get_ports clk]]
set_load 3.898 [all_outputs]
if {[llength [get_ports -quiet tok_valid]] > 0} {
    set_input_delay 100 -clock clk [get_ports tok_*]
    set_output_delay 450 -clock clk [get_ports text_*]
    set_output_delay 450 -clock clk [get_ports tok_ready]
}
set macros [get_cells -quiet -hierarchical -filter "ref_name == fakeram_256x128"]
if {[llength [get_ports -quiet text_ready]] > 0} {
    set_input_delay 450 -clock clk [get_ports text_ready]
    puts "== text_ready at 450 ps"
    report_checks -path_delay max -from [get_ports text_ready] -format full -digits 1
    puts "== text_ready endpoints"
    report_checks -path_delay max -from [get_ports text_ready] -group_path_count 200 -endpoint_path_count 1 -format end -digits 1
    if {[llength \$macros] > 0} {
        puts "== text_ready into the banks"
        report_checks -path_delay max -from [get_ports text_ready] -to [get_pins -of_objects \$macros -filter "direction == input"] -format full -digits 1
    }
}
puts "== register to register"
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] -format full -digits 1
if {[llength \$macros] > 0} {
    puts "== into the banks"
    report_checks -path_delay max -to [get_pins -of_objects \$macros -filter "direction == input"] -format full -digits 1
    puts "== from the banks"
    report_checks -path_delay max -from [get_pins -of_objects \$macros -filter "name == clk"] -format full -digits 1
}
puts "== clock gate enable"
report_checks -path_delay max -through [get_pins -hierarchical */ENA] -format end -digits 1
puts "== input to register"
report_checks -path_delay max -from [all_inputs] -to [all_registers -data_pins] -format full -digits 1
TCL
    sta -no_init -exit "$out/sta.tcl" > "$out/sta.log" 2>&1 || true

    cells=$(grep -E "^ +[0-9]+ +[0-9.E+]+ +cells$" "$out/yosys.log" | tail -1 | awk "{print \$1}")
    flops=$(grep -cE "DFFHQN" "$out/netlist.v" || true)
    gates=$(grep -cE "ICGx1_ASAP7_75t_R" "$out/netlist.v" || true)
    echo "$top cells=$cells flops=$flops clock_gates=$gates"
    awk '/^== /{section=$0} /data arrival time/{if (!seen[section]++) print "  " section, $1} /slack \(/{if (!slack[section]++) print "  " section, "slack", $1}' "$out/sta.log"

    # Cells on the worst text_ready path, counting buffers, and where it ends
    awk '/^== /{section=$0; count=0}
        section == "== text_ready at 450 ps" && /^Endpoint:/{endpoint=$2}
        section == "== text_ready at 450 ps" && /[v^] [^ ]+\/[A-Za-z0-9_]+ \(/{count++}
        section == "== text_ready at 450 ps" && /data arrival time/ && !done++{print "  text_ready depth", count - 1, "cells to", endpoint}
        section == "== text_ready endpoints" && /\(MET\)|\(VIOLATED\)/{endpoints++}
        section == "== text_ready into the banks" && /No paths found/{print "  text_ready into the banks: no path"}
        END{if (endpoints) print "  text_ready endpoints", endpoints}' "$out/sta.log"
done
