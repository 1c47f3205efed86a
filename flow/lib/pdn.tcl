# Power grid stage
source $::env(FLOW_DIR)/lib/setup.tcl

load_stage floorplan
source $::env(BLOCK_DIR)/pdn.tcl
pdngen
global_connect

save_stage pdn
