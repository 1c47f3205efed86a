# Placement stage: port buffers, repair and legalization
source $::env(FLOW_DIR)/lib/setup.tcl
source $::env(FLOW_DIR)/lib/report.tcl

load_stage global_place
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Port buffers and electrical repair
# The scan enable is a constant in both modes of the SDC, and repair leaves a constant
# net alone. It is freed here so that its port gets a buffer and its net a tree.
set scan_enable [get_ports $::env(SCAN_ENABLE)]
unset_case_analysis $scan_enable
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
detailed_placement
set_case_analysis 0 $scan_enable

# Setup repair at the slow corner
estimate_parasitics -placement
repair_timing -setup -repair_tns 100

# Timing repair can leave a slew or two behind
repair_design
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage place
save_stage place
