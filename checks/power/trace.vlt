`verilator_config

// The nets of the netlist go to the VCD file, where the timing tool takes them by the cell pins that drive them.
// A rule by file also holds for the instances below, so the testbench module stays traced.
tracing_off -file "*/urx_ref_pkg.sv"
tracing_off -file "*/cells.v"
tracing_off -file "*/tb/models/*.v"
