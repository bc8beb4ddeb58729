# CLOCKS
create_clock -name core_clk -period 1000 [get_ports core_clk]  ;# ps and fF throughout, as in the ASAP7 libraries
create_clock -name mac_clk -period 1280 [get_ports mac_clk]
create_clock -name hclk -period 4000 [get_ports hclk]
create_clock -name ts_clk -period 97656.25 [get_ports ts_clk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 38.4 [get_clocks mac_clk]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -setup 2929.7 [get_clocks ts_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# Functional mode holds test_mode and scan_en low, which turns the hclk and ts_clk muxes to their own clocks.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The OCC select is a flop, so no port value reaches it. Pinning the AO22 select pins passes the gated functional clock alone.
set_case_analysis 1 [get_pins u_core_occ/u_clock_select/A2]
set_case_analysis 0 [get_pins u_core_occ/u_clock_select/B2]
set_case_analysis 1 [get_pins u_mac_occ/u_clock_select/A2]
set_case_analysis 0 [get_pins u_mac_occ/u_clock_select/B2]

# The scan inputs carry nothing while scan_en is low, so they are held to keep the tester out of the functional paths.
set_case_analysis 0 [get_ports scan_in*]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views exist for one corner only, so their cells take 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeregfile_128x64}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl

# MAC bus
set mac_inputs [get_ports {mac_rx_valid mac_rx_sop mac_rx_eop mac_rx_empty* mac_rx_error mac_rx_data*}]
set mac_arrival [at_mean_arrival mac_clk]
set_input_delay {*}$mac_arrival -max 560 $mac_inputs
set_input_delay {*}$mac_arrival -min 0 $mac_inputs

# MAP link and reassembly link
set core_arrival [at_mean_arrival core_clk]
set_input_delay {*}$core_arrival -max 400 [get_ports {map_valid map_data*}]
set_input_delay {*}$core_arrival -min 0 [get_ports {map_valid map_data*}]
set_output_delay {*}$core_arrival -max 400 [get_ports map_ready]
set_output_delay {*}$core_arrival -min 0 [get_ports map_ready]

set_input_delay {*}$core_arrival -max 450 [get_ports rsm_ready]
set_input_delay {*}$core_arrival -min 0 [get_ports rsm_ready]
set_output_delay {*}$core_arrival -max 500 [get_ports {rsm_valid rsm_data* rsm_desc*}]
set_output_delay {*}$core_arrival -min 0 [get_ports {rsm_valid rsm_data* rsm_desc*}]

# AHB-Lite
set ahb_inputs [get_ports {ahb_sel ahb_addr* ahb_trans* ahb_write ahb_size* ahb_wdata* ahb_ready}]
set ahb_outputs [get_ports {ahb_readyout ahb_rdata* ahb_resp}]
set ahb_arrival [at_mean_arrival hclk]
set_input_delay {*}$ahb_arrival -max 2000 $ahb_inputs
set_input_delay {*}$ahb_arrival -min 0 $ahb_inputs
set_output_delay {*}$ahb_arrival -max 2000 $ahb_outputs
set_output_delay {*}$ahb_arrival -min 0 $ahb_outputs

# Timestamp, 35% of the ts_clk period
set ts_arrival [at_mean_arrival ts_clk]
set_input_delay {*}$ts_arrival -max [expr {0.35 * 97656.25}] [get_ports ts_value*]
set_input_delay {*}$ts_arrival -min 0 [get_ports ts_value*]

# RESETS
# Each reset port is asynchronous and feeds only its domain's urx_reset_sync, and ts_rst_n the core's as well.
# The input delay gives the port a clock, the maximum delay of one core period replaces its setup check, and
# hold is not checked.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock mac_clk 0 [get_ports mac_rst_n]
set_input_delay -clock hclk 0 [get_ports hresetn]
set_input_delay -clock ts_clk 0 [get_ports ts_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n mac_rst_n hresetn ts_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n mac_rst_n hresetn ts_rst_n}]

# SCAN OUTPUTS
# The chains end on flops of every domain, and the tester reads scan_out only while shifting, where it is timed
# against scan_clk. Here each scan output is only bounded, by the 7 ns that shift leaves it (10 ns less 3 ns).
# Until the chains are stitched the scan outputs are tied low, so the bound waits for the first scan flop.
if {[llength [get_cells -quiet -filter {ref_name =~ SDFH*} *]]} {
  set_max_delay 7000 -ignore_clock_latency -to [get_ports scan_out*]
  set_false_path -hold -to [get_ports scan_out*]
}

# CROSSINGS
# Every path between clocks ends on a urx_sync first stage or on held data that a synchronised flag qualifies.
# One core period keeps the bits of each Gray pointer and toggle within one sample of each other, and hold is
# not checked between unrelated clocks.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks mac_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks mac_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ts_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks mac_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks mac_clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks ts_clk] -to [get_clocks core_clk]
