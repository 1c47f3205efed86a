#!/usr/bin/env bash
# Trial synthesis of the spine at SS with jtx_lane as a black box, and STA with ideal wires
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/spine
build=$root/build/spine
lib=$build/lib
out=$build/synth
mkdir -p "$lib" "$out"

# Liberty copies, unpacked once
nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
for group in AO OA INVBUF SIMPLE; do
    for packed in "$nldm"/asap7sc7p5t_${group}_RVT_SS_nldm_2*.lib.gz; do
        plain=$lib/$(basename "$packed" .gz)
        [ -f "$plain" ] || gunzip -c "$packed" > "$plain"
    done
done
seq_lib=$lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
[ -f "$seq_lib" ] || cp "$nldm/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" "$lib/"

comb_libs=$(ls "$lib"/asap7sc7p5t_{AO,OA,INVBUF,SIMPLE}_RVT_SS_*.lib)
abc_libs=""
stat_libs=""
for l in $comb_libs; do
    abc_libs="$abc_libs -liberty $l"
    stat_libs="$stat_libs -liberty $l"
done
stat_libs="$stat_libs -liberty $seq_lib"
dont_use="-dont_use *x1p* -dont_use *xp* -dont_use SDF* -dont_use ICG*"

sources=""
for m in clock_gate fifo span reset_tree ingress_port desc_broadcast station egress_port top; do
    sources="$sources $root/rtl/jtx_$m.sv"
done

cat > "$out/abc.constr" <<CONSTR
set_driving_cell BUFx2_ASAP7_75t_R
set_load 3.898
CONSTR

cat > "$out/synth.ys" <<YS
read_liberty -lib $seq_lib
read_slang --keep-hierarchy --top jtx_top $here/jtx_lane_blackbox.sv $sources
hierarchy -top jtx_top
synth -top jtx_top
chformal -remove
opt_clean -purge
dfflibmap -liberty $seq_lib $dont_use -dont_use DFFLQ* -dont_use DFFASR* -dont_use DFFHQx4*
abc -D 941 -constr $out/abc.constr $abc_libs $dont_use
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
tee -o $out/stat.txt stat $stat_libs -top jtx_top
write_verilog -noattr $out/hier.v
flatten
opt_clean -purge
tee -o $out/stat_flat.txt stat $stat_libs
write_verilog -noattr -noexpr $out/netlist.v
YS
yosys -q -l "$out/yosys.log" "$out/synth.ys" > /dev/null

# Ports at the specification's budgets, lane pins left out
cat > "$out/sta.tcl" <<TCL
foreach l [glob $lib/*.lib] {
    read_liberty \$l
}
read_verilog $out/netlist.v
link_design jtx_top
create_clock -name clk -period 941 [get_ports clk]
set_input_delay 380 -clock clk [get_ports ingress*]
set_output_delay 380 -clock clk [get_ports ingress*]
set_input_delay 470 -clock clk [get_ports {egress* rst_n}]
set_output_delay 470 -clock clk [get_ports egress*]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [delete_from_list [all_inputs] [get_ports clk]]
set_load 3.898 [all_outputs]
puts "== register to register"
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] -format full -digits 1
puts "== input to register"
report_checks -path_delay max -from [all_inputs] -to [all_registers -data_pins] -format full -digits 1
puts "== register to output"
report_checks -path_delay max -to [all_outputs] -format full -digits 1
puts "== clock gate enable"
report_checks -path_delay max -through [get_pins -hierarchical */ENA] -format full -digits 1
TCL
sta -no_init -exit "$out/sta.tcl" > "$out/sta.log" 2>&1 || true

# Station and egress port alone, with the lane budgets at the lane pins and
# about 450 ps of span wire after a launch register
unit_constraints_jtx_station='
set_input_delay 450 -clock clk [get_ports {lane_rec_ready* lane_text_*}]
set_output_delay 491 -clock clk [get_ports {lane_rec_data* lane_rec_valid* lane_text_ready*}]
set_input_delay 520 -clock clk [get_ports {record_valid* record_data* config_valid* config_data* text_credit}]
set_output_delay 470 -clock clk [get_ports {record_credit config_credit text_valid text_beat*}]'
unit_constraints_jtx_egress_port='
set_input_delay 520 -clock clk [get_ports {span_valid span_beat*}]
set_input_delay 470 -clock clk [get_ports {egress_tready rst_n enable}]
set_output_delay 470 -clock clk [get_ports {credit egress_*}]'
for unit in jtx_station jtx_egress_port; do
    unit_out=$out/$unit
    mkdir -p "$unit_out"
    cat > "$unit_out/synth.ys" <<YS
read_liberty -lib $seq_lib
read_slang --top $unit $sources
hierarchy -top $unit
synth -top $unit -flatten
chformal -remove
opt_clean -purge
dfflibmap -liberty $seq_lib $dont_use -dont_use DFFLQ* -dont_use DFFASR* -dont_use DFFHQx4*
abc -D 941 -constr $out/abc.constr $abc_libs $dont_use
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
tee -o $unit_out/stat.txt stat $stat_libs
write_verilog -noattr -noexpr $unit_out/netlist.v
YS
    yosys -q -l "$unit_out/yosys.log" "$unit_out/synth.ys" > /dev/null
    constraints=unit_constraints_$unit
    cat > "$unit_out/sta.tcl" <<TCL
foreach l [glob $lib/*.lib] {
    read_liberty \$l
}
read_verilog $unit_out/netlist.v
link_design $unit
create_clock -name clk -period 941 [get_ports clk]
${!constraints}
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [delete_from_list [all_inputs] [get_ports clk]]
set_load 3.898 [all_outputs]
report_checks -path_delay max -group_path_count 3 -format full -digits 1 -fields {net}
report_checks -path_delay max -through [get_pins -hierarchical */ENA] -format full -digits 1 -fields {net}
TCL
    sta -no_init -exit "$unit_out/sta.tcl" > "$unit_out/sta.log" 2>&1 || true
    echo "$unit alone: worst slack $(awk '/slack \(/{print $1; exit}' "$unit_out/sta.log") ps"
done

# Summary: cells of each spine instance with its submodules, then totals
echo "instance        cells"
awk '/design hierarchy/{f=1} f && $3 ~ /^jtx_.*[$]jtx_top[.]/ {
        path = substr($3, index($3, "$jtx_top.") + 9)
        sub(/[.].*/, "", path)
        sum[path] += $1
    }
    END {for (i in sum) printf "%-14s %6d\n", i, sum[i]}' "$out/stat.txt" | sort
total=$(awk '/ cells$/{print $1; exit}' "$out/stat_flat.txt")
buffers=$(awk '/(BUF|TIE)[A-Za-z0-9]*_ASAP7/{n += $1} END{print n + 0}' "$out/stat_flat.txt")
flops=$(awk '/DFF[A-Za-z0-9]*_ASAP7/{n += $1} END{print n + 0}' "$out/stat_flat.txt")
gates=$(awk '/ICG[A-Za-z0-9]*_ASAP7/{n += $1} END{print n + 0}' "$out/stat_flat.txt")
echo "total $total cells, $flops flops, $gates clock gates, $((total - buffers)) without buffers and ties"
awk '/^== /{section=$0} /data arrival time/{if (!seen[section]++) printf "%s: arrival %s", section, $1} /slack \(/{if (!slack[section]++) print ", slack " $1}' "$out/sta.log"
