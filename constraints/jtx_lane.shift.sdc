# jtx_lane, scan shift (ps, fF)

# Clock
# The top's tree reaches the lane's clk pin about 280 ps after the block's clock port.
create_clock -name clk -period 10000 [get_ports clk]
set_clock_latency -source 280 [get_clocks clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Scan enable is held high in shift. Every clock gate is open and every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has only a typical view, so it gets twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Drivers and loads
set data_inputs [get_ports {rst_n rec_valid rec_data* text_ready scan_in*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
set_load 4 [get_ports {rec_ready scan_out*}]
set_load 10 [get_ports {text_tdata* text_tkeep* text_tlast text_tuser text_valid}]

# Ports in shift
# Shift budgets match those of the block ports, 40% of the cycle.
# The minimum on inputs allows for a station flop clocked 50 ps ahead of the lane's registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 4000 $data_inputs
set_input_delay {*}$outside -min -50 $data_inputs
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
