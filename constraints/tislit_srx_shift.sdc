# CLOCKS
create_clock -name scan_clk -period 5000 [get_ports scan_clk]

# In shift every lane domain of a partition runs on scan_clk through its own
# clock mux, fed from the partition's scan_clk pin. The partition views hold
# only the functional arcs, which hang on the lane clock pins, so each
# partition's lane pins get a generated clock whose source is that partition's
# scan_clk pin. The lane arcs then start where the scan trunk ends, as in the
# partition. Defined on the lane ports with no trunk, scan_clk reached the lane
# arcs about 300 ps early and the chain step out of each partition read a hold
# miss that flat timing did not show. The view's lane arcs carry the
# functional lane insertion, which is shorter than the path from the scan_clk
# pin, so a step out of a partition is launched early here and hold is
# pessimistic. In a flat netlist the lane pins are module pins behind a
# deselected mux input, so the clocks are made only where u_port0 is a block.
set lane_shift_clocks {}
if {![get_property [get_cells u_port0] is_hierarchical]} {
    foreach port {0 1 2 3} {
        create_generated_clock -name shift_p${port}_lanes -source [get_pins u_port${port}/scan_clk] -divide_by 1 \
            [get_pins u_port${port}/lane*_clk]
        lappend lane_shift_clocks shift_p${port}_lanes
    }
}

set_clock_uncertainty -setup 130 [get_clocks [concat scan_clk $lane_shift_clocks]]
set_clock_uncertainty -hold 8 [get_clocks [concat scan_clk $lane_shift_clocks]]

# MODE
# Shift mode: the clock mux at every domain root selects scan_clk, here and in the partitions.
set_case_analysis 1 [get_ports scan_mode]
# Shift mode times the chains with the scan enable raised.
set_case_analysis 1 [get_ports scan_en]

# s_axil_aclk carries scan_clk in this mode.
create_generated_clock -name s_axil_aclk -source [get_ports scan_clk] -divide_by 1 [get_ports s_axil_aclk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The output FIFO views are typical only, so their arcs carry a 10% derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# ENVIRONMENT
# The partition views carry no slew limit on their pins, so the kit's 320 ps is
# set for the whole design.
set_max_transition 320 [current_design]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports m_axis_*]

# PORTS
source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]

# The lane clock ports carry no clock in this mode, because every lane runs on
# scan_clk, so they are held like the data inputs.
set data_inputs [get_ports {rst_n scan_in* p*_lane*_clk p*_lane*_data* p*_lane*_valid m_axis_tready s_axil_awvalid s_axil_awaddr* s_axil_wvalid s_axil_wdata* s_axil_wstrb* s_axil_bready s_axil_arvalid s_axil_araddr* s_axil_rready}]
set_input_delay {*}$scan -max 1000 $data_inputs
set_input_delay {*}$scan -min 0 $data_inputs

set data_outputs [get_ports {scan_out* m_axis_tvalid m_axis_tdata* m_axis_tkeep* m_axis_tlast m_axis_tdest* m_axis_tuser* s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp* s_axil_arready s_axil_rvalid s_axil_rdata* s_axil_rresp* irq}]
set_output_delay {*}$scan -max 1000 $data_outputs
set_output_delay {*}$scan -min 0 $data_outputs
