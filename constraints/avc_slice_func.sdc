# Slice constraints, functional mode

source /opt/signoff/sdc.tcl

# Core clock, in ps
set period 909
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the SRAM by 10% more, because its only view is typical
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# Hold the scan enable low, because the shift paths are timed in the shift mode
set_case_analysis 0 [get_ports scan_en]

# Port drivers and loads, in fF
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets. Both sides face a spine register one cycle of wire away
# (about 350 ps to the farthest pair). The top keeps 500 ps of each cycle:
# about 60 ps clock to output or 30 ps setup at its register, the 350 ps wire,
# and about 90 ps for repeater sizing and skew between the levels. The slice
# keeps 909 - 500 - 27 = 382 ps on each side for its port buffer, the wire to
# its register and that register's own setup or clock to output.
set spine_budget 500

# The fill and shootdown buses fan out from one spine register to all eight
# slices. They reached the far pairs 531 and 534 ps after the mean clock arrival
# on the routed top of run T15, and 515 and 494 ps on that of run T19. They
# keep 545 ps outside, and the slice 337 ps.
set broadcast_budget 545

# The top's own scan ports take 30% of the period, and the spine wire to the
# far pairs up to 335 ps more, so the chain ports keep 70% outside in this
# mode. The scan enable and test mode fan out to every flop and keep 30%.
set scan_budget [expr {0.3 * $period}]
set chain_budget [expr {0.7 * $period}]

set outside [at_mean_arrival clk]

# Requests and queue credits
set_input_delay {*}$outside -max $spine_budget [get_ports {in_valid[*] in_req[*]}]
set_input_delay {*}$outside -min 0 [get_ports {in_valid[*] in_req[*]}]
set_output_delay {*}$outside -max $spine_budget [get_ports {credit_return[*]}]
set_output_delay {*}$outside -min 0 [get_ports {credit_return[*]}]

# Responses and response credits
set_output_delay {*}$outside -max $spine_budget [get_ports {out_valid[*] out_rsp[*]}]
set_output_delay {*}$outside -min 0 [get_ports {out_valid[*] out_rsp[*]}]
set_input_delay {*}$outside -max $spine_budget [get_ports {out_credit[*]}]
set_input_delay {*}$outside -min 0 [get_ports {out_credit[*]}]

# Fetches and fills
set_output_delay {*}$outside -max $spine_budget [get_ports {miss_valid miss_key[*] miss_entry[*]}]
set_output_delay {*}$outside -min 0 [get_ports {miss_valid miss_key[*] miss_entry[*]}]
set_input_delay {*}$outside -max $broadcast_budget [get_ports {miss_credit fill_*}]
set_input_delay {*}$outside -min 0 [get_ports {miss_credit fill_*}]

# Shootdown
set_input_delay {*}$outside -max $broadcast_budget [get_ports {sd_valid sd_range[*]}]
set_input_delay {*}$outside -min 0 [get_ports {sd_valid sd_range[*]}]
set_output_delay {*}$outside -max $spine_budget [get_ports {sd_done}]
set_output_delay {*}$outside -min 0 [get_ports {sd_done}]

# Reset, identity, error injection, status and events
set_input_delay {*}$outside -max $spine_budget [get_ports {rst_n slice_id[*] inject_*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n slice_id[*] inject_*}]
set_output_delay {*}$outside -max $spine_budget [get_ports {init_done event_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {init_done event_out[*]}]

# Scan ports
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -max $chain_budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $chain_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
