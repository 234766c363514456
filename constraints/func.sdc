# mudbanker_sar, functional mode

# Clocks
create_clock -name fab_clk -period 8.333 [get_ports fab_clk]
create_clock -name line_clk -period 12.86 [get_ports line_clk]

set_clock_uncertainty -setup 0.25 [get_clocks fab_clk]
set_clock_uncertainty -setup 0.39 [get_clocks line_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {fab_clk line_clk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan shift is off in this mode
set_case_analysis 0 [get_ports scan_en]
# The resets pass through their synchronizers, which only the tester bypasses
set_case_analysis 0 [get_ports test_mode]

# Board drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set line [at_mean_arrival line_clk]
set fabric [at_mean_arrival fab_clk]

# Telecom Bus, line clock
set telecom_in [get_ports {tbi_data0[*] tbi_data1[*] tbi_j0 tbo_fp}]
set telecom_out [get_ports {tbo_data0[*] tbo_data1[*] tbo_j0}]
set_input_delay {*}$line -max 5.1 $telecom_in
set_input_delay {*}$line -min 0.0 $telecom_in
set_output_delay {*}$line -max 5.1 $telecom_out
set_output_delay {*}$line -min 0.0 $telecom_out

# Fabric cell ports, fabric clock
set cells_in [get_ports {fo_ready fi_valid fi_data[*] fi_tag[*] fi_last}]
set cells_out [get_ports {fo_valid fo_data[*] fo_tag[*] fo_last fi_ready}]
set_input_delay {*}$fabric -max 4.4 $cells_in
set_input_delay {*}$fabric -min 0.0 $cells_in
set_output_delay {*}$fabric -max 4.4 $cells_out
set_output_delay {*}$fabric -min 0.0 $cells_out

# AHB-Lite, fabric clock
set ahb_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_out [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric -max 4.2 $ahb_in
set_input_delay {*}$fabric -min 0.0 $ahb_in
set_output_delay {*}$fabric -max 4.2 $ahb_out
set_output_delay {*}$fabric -min 0.0 $ahb_out

# Scan ports. Chain 0 starts in the line domain and ends in the fabric domain,
# the other chains stay in the fabric domain.
set scan_line_in [get_ports {scan_in[0]}]
set scan_fabric_in [get_ports {scan_en test_mode scan_in[7] scan_in[6] scan_in[5] scan_in[4] scan_in[3] scan_in[2] scan_in[1]}]
set scan_out [get_ports {scan_out[*]}]
set_input_delay {*}$line -max 4.2 $scan_line_in
set_input_delay {*}$line -min 0.0 $scan_line_in
set_input_delay {*}$fabric -max 4.2 $scan_fabric_in
set_input_delay {*}$fabric -min 0.0 $scan_fabric_in
set_output_delay {*}$fabric -max 4.2 $scan_out
set_output_delay {*}$fabric -min 0.0 $scan_out

# Resets, asynchronous to both clocks. Each is referred to its own domain so
# that every input has a clock. The bounds in crossings.sdc take the place of
# a port budget.
set_input_delay {*}$fabric -max 0.0 [get_ports fab_rst_n]
set_input_delay {*}$fabric -min 0.0 [get_ports fab_rst_n]
set_input_delay {*}$line -max 0.0 [get_ports line_rst_n]
set_input_delay {*}$line -min 0.0 [get_ports line_rst_n]

# Crossings and asynchronous resets, bounded by one fabric period
set fabric_period 8.333
source constraints/crossings.sdc
