# Top clock stage probe: the clock stage's hook on the placed top, legalised, and timing
# on the placement estimate at the slow and fast corners before any repair
#
# Loads the top's placed database, sources the clock stage's hook (PROBE_HOOK, the
# committed flow/jtx_top/cts.tcl unless given) as flow/lib/cts.tcl does, legalises,
# reads the SDC again with the built tree (port budgets follow it), and reports worst
# setup and hold with their endpoints. It stops before the stage's setup and hold
# repair, which take most of the stage's hour on the top, and saves the tree as
# probe_cts.odb in the run folder, whose register and lane-pin arrivals
# flow/jtx_top/clock_arrivals.tcl then reads at each corner (make target probe-cts).
# The hook writes its own intermediate databases to the run folder as the stage does,
# so a probe belongs in a build folder of its own (BUILD=...).
source $::env(FLOW_DIR)/lib/setup.tcl
source $::env(FLOW_DIR)/lib/report.tcl
source $::env(FLOW_DIR)/lib/clocks.tcl
load_stage place
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(PROBE_HOOK)
detailed_placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
puts [format "probe: setup WNS %.1f ps, TNS %.1f ns; hold WNS %.1f ps (slow and fast corners, placement estimate, before repair)" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [expr {[sta::time_sta_ui [sta::total_negative_slack_cmd max]] / 1000.0}] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -group_path_count 3 -format end
write_db $run_dir/probe_cts.odb
