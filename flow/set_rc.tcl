source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# The platform leaves M8 and M9 without resistance, which stops the grid analysis. The values are those of the
# extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

# The clock tree is routed on M5 and above, so its estimate takes M5 rather than the platform's mean of all layers.
set_wire_rc -clock -layer M5
