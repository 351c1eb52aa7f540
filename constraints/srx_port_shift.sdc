# CLOCKS
create_clock -name scan_clk -period 5000 [get_ports scan_clk]

set_clock_uncertainty -setup 130 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# MODE
# Shift mode: the clock mux at every domain root selects scan_clk.
set_case_analysis 1 [get_ports scan_mode]
# Shift mode times the chains with the scan enable raised.
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register file views are typical only, so their arcs carry a 10% derate.
foreach macro {fakeregfile_32x46 fakeregfile_64x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORTS
source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]

set data_inputs [get_ports {rst_n scan_in* lane*_data* lane*_valid reg_valid reg_write reg_addr* reg_wdata* remap_valid remap_lanes* remap_map* remap_hold}]
set_input_delay {*}$scan -max 1000 $data_inputs
set_input_delay {*}$scan -min 0 $data_inputs

set data_outputs [all_outputs]
set_output_delay {*}$scan -max 1000 $data_outputs
set_output_delay {*}$scan -min 0 $data_outputs
