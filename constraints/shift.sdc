# CLOCKS
create_clock -name scan_clk -period 10000 [get_ports scan_clk]  ;# ps and fF throughout, as in the ASAP7 libraries

# One generated clock a domain, at the output of its clock select, so that each chain and its ports are timed
# against their own tree and the paths between domains can be told apart.
create_generated_clock -name scan_clk_core -source [get_ports scan_clk] -divide_by 1 [get_pins u_core_occ/u_clock_select/Y]
create_generated_clock -name scan_clk_mac -source [get_ports scan_clk] -divide_by 1 [get_pins u_mac_occ/u_clock_select/Y]
create_generated_clock -name scan_clk_h -source [get_ports scan_clk] -divide_by 1 [get_pins u_hclk_mux/u_clock_select/Y]
create_generated_clock -name scan_clk_ts -source [get_ports scan_clk] -divide_by 1 [get_pins u_ts_mux/u_clock_select/Y]

# The OCC control flops stay on the free-running functional clocks during shift.
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name mac_clk -period 1280 [get_ports mac_clk]

set_clock_uncertainty -setup 300 [get_clocks scan_clk*]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 38.4 [get_clocks mac_clk]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# Scan shift holds test_mode and scan_en high, which turns every domain to scan_clk.
set_case_analysis 1 [get_ports test_mode]

# scan_en is held at the SE pins of the scan flops rather than at the port. The timer passes no clock edge through
# a clock gate whose SE is held at 1, so with the port held every gated register and SRAM would go untimed in
# shift. Before scan insertion the netlist has no scan flops and the port is held instead.
set scan_enables [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ SDFH*" *] -filter "name == SE"]
if {[llength $scan_enables] > 0} {
  set_case_analysis 1 $scan_enables
} else {
  set_case_analysis 1 [get_ports scan_en]
}

# The OCC select is a flop, so no port value reaches it. Pinning the AO22 select pins passes scan_clk alone.
set_case_analysis 0 [get_pins u_core_occ/u_clock_select/A2]
set_case_analysis 1 [get_pins u_core_occ/u_clock_select/B2]
set_case_analysis 0 [get_pins u_mac_occ/u_clock_select/A2]
set_case_analysis 1 [get_pins u_mac_occ/u_clock_select/B2]

# The tester holds every reset inactive during shift.
set_case_analysis 1 [get_ports {core_rst_n mac_rst_n hresetn ts_rst_n}]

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
# Every port is timed against the scan clock of the domain behind it, 3.0 ns each way.
source /opt/signoff/sdc.tcl

# Core domain: MAP link, reassembly link, scan_en, chains 0 to 7
set core_inputs [get_ports {map_valid map_data* rsm_ready scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {map_ready rsm_valid rsm_data* rsm_desc* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set core_arrival [at_mean_arrival scan_clk_core]
set_input_delay {*}$core_arrival -max 3000 $core_inputs
set_input_delay {*}$core_arrival -min 0 $core_inputs
set_output_delay {*}$core_arrival -max 3000 $core_outputs
set_output_delay {*}$core_arrival -min 0 $core_outputs

# MAC domain: MAC bus, chains 8 and 9
set mac_inputs [get_ports {mac_rx_valid mac_rx_sop mac_rx_eop mac_rx_empty* mac_rx_error mac_rx_data* scan_in[8] scan_in[9]}]
set mac_outputs [get_ports {scan_out[8] scan_out[9]}]
set mac_arrival [at_mean_arrival scan_clk_mac]
set_input_delay {*}$mac_arrival -max 3000 $mac_inputs
set_input_delay {*}$mac_arrival -min 0 $mac_inputs
set_output_delay {*}$mac_arrival -max 3000 $mac_outputs
set_output_delay {*}$mac_arrival -min 0 $mac_outputs

# hclk domain: AHB-Lite, chain 10
set ahb_inputs [get_ports {ahb_sel ahb_addr* ahb_trans* ahb_write ahb_size* ahb_wdata* ahb_ready scan_in[10]}]
set ahb_outputs [get_ports {ahb_readyout ahb_rdata* ahb_resp scan_out[10]}]
set ahb_arrival [at_mean_arrival scan_clk_h]
set_input_delay {*}$ahb_arrival -max 3000 $ahb_inputs
set_input_delay {*}$ahb_arrival -min 0 $ahb_inputs
set_output_delay {*}$ahb_arrival -max 3000 $ahb_outputs
set_output_delay {*}$ahb_arrival -min 0 $ahb_outputs

# ts_clk domain: timestamp, chain 11
set ts_inputs [get_ports {ts_value* scan_in[11]}]
set ts_arrival [at_mean_arrival scan_clk_ts]
set_input_delay {*}$ts_arrival -max 3000 $ts_inputs
set_input_delay {*}$ts_arrival -min 0 $ts_inputs
set_output_delay {*}$ts_arrival -max 3000 [get_ports {scan_out[11]}]
set_output_delay {*}$ts_arrival -min 0 [get_ports {scan_out[11]}]

# CROSSINGS
# scan_en enters each OCC through a two-flop synchroniser on the free-running core_clk or mac_clk. Those paths are
# bounded by the port's 3.0 ns budget and one core period, and hold is not checked across the clocks. Its paths to
# the clock gates stay timed against scan_clk. Before scan insertion the port is held and the paths do not exist.
if {[llength $scan_enables] > 0} {
  set_max_delay 4000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks {core_clk mac_clk}]
  set_false_path -hold -from [get_ports scan_en] -to [get_clocks {core_clk mac_clk}]
}

# Every scan flop takes SI while scan_en is high and each chain stays in one domain, so the functional paths
# between domains are never captured in shift. Their hold is not checked here, and their setup stays timed.
set_false_path -hold -from [get_clocks scan_clk_core] -to [get_clocks {scan_clk_mac scan_clk_h}]
set_false_path -hold -from [get_clocks scan_clk_mac] -to [get_clocks scan_clk_core]
set_false_path -hold -from [get_clocks scan_clk_h] -to [get_clocks scan_clk_core]
set_false_path -hold -from [get_clocks scan_clk_ts] -to [get_clocks scan_clk_core]
