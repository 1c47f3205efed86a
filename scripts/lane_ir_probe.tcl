# Lane IR probe: the flow's static IR estimate on the lane, SRAMs at a power of our choosing
#
# Loads the lane at PROBE_STAGE, gives each fakeram_256x128 PROBE_SRAM_MW in all (0 keeps
# its Liberty power), takes the other cells at 10% input activity and feeds each net over
# its M6 pins. The flow's resistances are not sign-off's, so only the change between runs
# counts. Nothing is saved (FLOW_BLOCK=jtx_lane probe-ir).
source $::env(FLOW_DIR)/lib/setup.tcl
load_stage $::env(PROBE_STAGE)
set block [ord::get_db_block]

set supply 0.7
set sram_mw $::env(PROBE_SRAM_MW)
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set_power_activity -input -activity 0.1

set count 0
if {$sram_mw > 0} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
            set_pdnsim_inst_power -inst [$inst getName] -power [expr {1e-3 * $sram_mw}]
            incr count
        }
    }
}
puts "probe: $count SRAMs at $sram_mw mW each (0: their Liberty power), cells at 10% input activity"
report_power

foreach net $::env(PROBE_NETS) {
    analyze_power_grid -net $net -corner [lindex $::env(CORNERS) 0] -source_type FULL
}
