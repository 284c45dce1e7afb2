# avc_top scan shift mode

# Clocks
set shift_period 10000
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name apb_pclk -period $shift_period [get_ports apb_pclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test mode
# Hold test mode high: the resets bypass their synchronizers and come straight from the pins.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# Apply 30% of the shift period to ports, counted from the mean clock arrival
proc set_port_budget {clock inputs outputs} {
    set budget [expr {0.3 * $::shift_period}]
    set arrival [at_mean_arrival $clock]
    if {[llength $inputs]} {
        set_input_delay {*}$arrival -max $budget [get_ports $inputs]
        set_input_delay {*}$arrival -min 0 [get_ports $inputs]
    }
    if {[llength $outputs]} {
        set_output_delay {*}$arrival -max $budget [get_ports $outputs]
        set_output_delay {*}$arrival -min 0 [get_ports $outputs]
    }
}

# Core clock ports
set_port_budget clk \
    {rst_n test_mode req0_valid req0_data[*] req1_valid req1_data[*] rsp0_ready rsp1_ready
     fetch_req_ready fetch_rtn_valid fetch_rtn_data[*] shootdown_valid shootdown_range[*] pass_in[*]
     scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]} \
    {req0_ready req1_ready rsp0_valid rsp0_data[*] rsp1_valid rsp1_data[*]
     fetch_req_valid fetch_req_data[*] fetch_rtn_ready shootdown_ready shootdown_done pass_out[*]
     scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}

# APB clock ports
set_port_budget apb_pclk \
    {apb_presetn apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[9]} \
    {apb_prdata[*] apb_pready apb_pslverr scan_out[9]}

# Scan enable
# scan_en also drives the scan enables of the apb_pclk chain, so it gets the same
# budget against apb_pclk; each domain's enables are then timed against their own clock.
set_input_delay {*}[at_mean_arrival apb_pclk] -max [expr {0.3 * $shift_period}] -add_delay [get_ports scan_en]
set_input_delay {*}[at_mean_arrival apb_pclk] -min 0 -add_delay [get_ports scan_en]

# Clock domain crossings
# Both clocks come from the tester's shift clock, in phase, so paths between them are
# timed against the full shift period. No chain crosses between the clocks. Hold is
# left unchecked across: the functional crossings end in synchronizers.
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
