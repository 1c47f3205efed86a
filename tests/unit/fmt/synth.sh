#!/usr/bin/env bash
# Trial synthesis of one formatter at SS, with ideal wires and clock
# usage: synth.sh MODULE [ESC_BYTES]
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
top=$1
esc_bytes=${2:-}
stages=${STAGES:-}
build=$root/build/fmt
lib=$build/lib
tag=$top${esc_bytes:+_$esc_bytes}${stages:+_s$stages}${TAG_SUFFIX:-}
out=$build/synth/$tag
mkdir -p "$lib" "$out"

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

comb_libs=$(ls "$lib"/asap7sc7p5t_{AO,OA,INVBUF,SIMPLE}_*_SS_*.lib)
seq_lib=$lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
abc_libs=""
for l in $comb_libs; do
    abc_libs="$abc_libs -liberty $l"
done
param="${EXTRA_PARAM:-}"
if [ -n "$stages" ]; then
    param="$param -G STAGES=$stages"
fi
if [ -n "$esc_bytes" ]; then
    param="$param -G ESC_BYTES=$esc_bytes"
fi

# Drive and load as the kit's flow sets them for abc
cat > "$out/abc.constr" <<CONSTR
set_driving_cell BUFx2_ASAP7_75t_R
set_load 3.898
CONSTR

cat > "$out/synth.ys" <<YS
read_liberty -lib $seq_lib
read_slang $param --top $top $root/rtl/jtx_clock_gate.sv $root/rtl/$top.sv
hierarchy -top $top
synth -top $top -flatten
opt_clean -purge
rename -wire -suffix _reg t:\$_*DFF*
dfflibmap -liberty $seq_lib -dont_use *x1p* -dont_use *xp* -dont_use SDF* -dont_use ICG* -dont_use DFFLQ* -dont_use DFFASR* -dont_use DFFHQx4*
abc ${ABC_OPTS:--D 600} ${ABC_CONSTR--constr $out/abc.constr} $abc_libs -dont_use *x1p* -dont_use *xp* -dont_use SDF* -dont_use ICG*
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
stat $(for l in $comb_libs $seq_lib; do printf -- '-liberty %s ' "$l"; done)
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
set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0 -clock clk [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [delete_from_list [all_inputs] [get_ports clk]]
set_load 3.898 [all_outputs]
puts "== register to register"
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] -format full -digits 1
puts "== input to register"
report_checks -path_delay max -from [all_inputs] -to [all_registers -data_pins] -format full -digits 1
puts "== worst arrival by register"
foreach pin [get_pins -hierarchical */D] {
    set path [lindex [find_timing_paths -to \$pin -path_delay max] 0]
    if {\$path == ""} {
        continue
    }
    set name [get_full_name \$pin]
    set last [lindex [get_property \$path points] end]
    puts [format "arrival %7.1f %s" [get_property \$last arrival] \$name]
}
puts "== clock gate enable"
report_checks -path_delay max -through [get_pins -hierarchical */ENA] -format end -digits 1
TCL
sta -no_init -exit "$out/sta.tcl" > "$out/sta.log" 2>&1

cells=$(awk "/ cells$/{c=\$1} END{print c}" "$out/yosys.log")
flops=$(grep -cE "DFFHQN" "$out/netlist.v" || true)
echo "$tag cells=$cells flops=$flops"
grep -A1 -E "^== " "$out/sta.log" > /dev/null || true
awk '/^== /{section=$0} /data arrival time/{if (!seen[section]++) print section, $1}' "$out/sta.log"
