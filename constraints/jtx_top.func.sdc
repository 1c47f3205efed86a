# jtx_top, functional mode (ps, fF)

# Clock
create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Scan enable is held low in function. This blocks the chains and leaves every clock gate to its enable.
set_case_analysis 0 [get_ports scan_en]

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set ingress_inputs [get_ports {ingress*_data* ingress*_valid}]
set egress_inputs [get_ports egress*_tready]
set other_inputs [get_ports {rst_n scan_in*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [concat $ingress_inputs $egress_inputs $other_inputs]
set_load 4 [get_ports {ingress*_ready scan_out*}]
set_load 10 [get_ports {egress*_tdata* egress*_tkeep* egress*_tlast egress*_tuser egress*_tvalid}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Ingress from the parser, west edge
set_input_delay {*}$outside -max 380 $ingress_inputs
set_input_delay {*}$outside -min 0 $ingress_inputs
set_output_delay {*}$outside -max 380 [get_ports ingress*_ready]
set_output_delay {*}$outside -min 0 [get_ports ingress*_ready]

# Egress toward the DMA queues, east edge
set_input_delay {*}$outside -max 470 $egress_inputs
set_input_delay {*}$outside -min 0 $egress_inputs
set_output_delay {*}$outside -max 470 [get_ports egress*_t* -filter "direction == output"]
set_output_delay {*}$outside -min 0 [get_ports egress*_t* -filter "direction == output"]

# Reset and scan
set_input_delay {*}$outside -max 470 $other_inputs
set_input_delay {*}$outside -min 0 $other_inputs
set_output_delay {*}$outside -max 470 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Scan chains in function
# These apply once scan flops are in. Before that the scan ports reach nothing.
set scan_flops [get_cells -filter "ref_name =~ SDFH*" *]
if {[llength $scan_flops]} {
    # With scan enable low no flop takes its scan input, so scan_in carries nothing in
    # function. Chain k starts in column k/2, a wire that needs a shift cycle, not a functional one.
    set_false_path -setup -from [get_ports scan_in*]

    # Likewise scan_out only shows the last flop of a chain, which may sit at the far end of the die.
    set_false_path -setup -to [get_ports scan_out*]
}
