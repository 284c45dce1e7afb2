# avc_top functional mode

# Clocks
set clk_period 909
set apb_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name apb_pclk -period $apb_period [get_ports apb_pclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test controls
# Hold test mode low so that the reset synchronizers are in use
set_case_analysis 0 [get_ports test_mode]
# Hold scan enable low, because the shift paths are timed in the shift mode
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# Apply one delay budget to an interface, counted from the mean clock arrival
proc set_port_budget {clock budget inputs outputs} {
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

# Request and response channels
set_port_budget clk 410 \
    {req0_valid req0_data[*] req1_valid req1_data[*] rsp0_ready rsp1_ready} \
    {req0_ready req1_ready rsp0_valid rsp0_data[*] rsp1_valid rsp1_data[*]}

# Fetch port
set_port_budget clk 455 \
    {fetch_req_ready fetch_rtn_valid fetch_rtn_data[*]} \
    {fetch_req_valid fetch_req_data[*] fetch_rtn_ready}

# Shootdown port
set_port_budget clk 455 \
    {shootdown_valid shootdown_range[*]} \
    {shootdown_ready shootdown_done}

# Pass-through bus
set_port_budget clk 320 {pass_in[*]} {pass_out[*]}

# APB
set_port_budget apb_pclk 5000 \
    {apb_presetn apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]} \
    {apb_prdata[*] apb_pready apb_pslverr}

# Scan ports, each chain on its own clock
set_port_budget clk [expr {0.3 * $clk_period}] \
    {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]} \
    {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}
set_port_budget apb_pclk [expr {0.3 * $apb_period}] {scan_in[9]} {scan_out[9]}

# Core reset
# rst_n asserts asynchronously and reaches only the reset synchronizers and, through their
# clear arcs, the handshake outputs. Bound it to one core period and leave hold unchecked.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Clock domain crossings
# clk and apb_pclk are asynchronous and meet only at synchronizers and at the configuration
# and counter handshakes. Bound each direction to one core period, so that data held behind a
# synchronized request has settled when it is taken, and leave hold unchecked across.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
