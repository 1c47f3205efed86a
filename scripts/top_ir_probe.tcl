# Top IR probe: the flow's static IR estimate on the placed top with another power grid
#
# Loads the placed top, takes its power grid off (pdngen -ripup), builds the grid of
# flow/jtx_top/pdn.tcl again with the M8 and M9 strap pitch of PROBE_MESH_PITCH (um; the
# grid's is 10.8), the M8 and M9 strap width of PROBE_MESH_WIDTH (um; the grid's is
# 2.0) and the M7 strap width and pitch of PROBE_M7_WIDTH and PROBE_M7_PITCH (um; the
# grid's are 0.544, with as much spacing, and 5.4), then runs the final stage hook's bump and IR section
# (flow/jtx_top/final.tcl, from "# Bump feed points") for the nets of PROBE_NETS. The
# figures are the flow's estimate, which read 5.27% on VDD where sign-off read 2.40% for
# top-b15's grid, so only the change between grids counts. Nothing is saved (make target
# probe-ir; give it a build folder of its own, since it writes ir/ and reports/).
source $::env(FLOW_DIR)/lib/setup.tcl
load_stage place
set block [ord::get_db_block]
pdngen -ripup

set file [open $::env(FLOW_DIR)/jtx_top/pdn.tcl]
set grid [read $file]
close $file
set pitch $::env(PROBE_MESH_PITCH)
set width $::env(PROBE_M7_WIDTH)
set m7_pitch $::env(PROBE_M7_PITCH)
set mesh_width $::env(PROBE_MESH_WIDTH)
foreach {pattern replacement} [list \
        {-layer M7 -width 0.544 -spacing 0.544 -pitch 5.4} "-layer M7 -width $width -spacing $width -pitch $m7_pitch" \
        {-layer M8 -width 2.0 -spacing 3.4 -pitch 10.8} "-layer M8 -width $mesh_width -spacing [expr {$pitch / 2 - $mesh_width}] -pitch $pitch" \
        {-layer M9 -width 2.0 -spacing 3.4 -pitch 10.8} "-layer M9 -width $mesh_width -spacing [expr {$pitch / 2 - $mesh_width}] -pitch $pitch"] {
    if {[string first $pattern $grid] < 0} {
        error "probe: '$pattern' is not in flow/jtx_top/pdn.tcl"
    }
    set grid [string map [list $pattern $replacement] $grid]
}
eval $grid
pdngen
global_connect
puts "probe: M8 and M9 straps $mesh_width um wide every $pitch um, M7 straps $width um wide every $m7_pitch um"

set file [open $::env(FLOW_DIR)/jtx_top/final.tcl]
set hook [read $file]
close $file
set cut [string first "\n# Bump feed points and the static IR drop at the top\n" $hook]
if {$cut < 0} {
    error "probe: no bump and IR section in flow/jtx_top/final.tcl"
}
set section [string range $hook $cut end]
set loop "foreach net {VDD VSS} {\n    analyze_power_grid"
if {[string first $loop $section] < 0} {
    error "probe: no analysis loop in the final hook's IR section"
}
set section [string map [list $loop "foreach net {$::env(PROBE_NETS)} {\n    analyze_power_grid"] $section]
eval $section
