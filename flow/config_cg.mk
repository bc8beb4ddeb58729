include $(FLOW_ROOT)/flow/config.mk

# CLOCK GATING
# Scan insertion also puts the test enable of every functional clock gate on scan_en, and gives each gate's
# clock pin the planned gate-to-register latency as a margin for placement.
export POST_FLOORPLAN_TCL = $(FLOW_ROOT)/flow/gates_floorplan.tcl
export FLOW_GATE_MARGIN   = 50

# Hold repair in shift and capture pads scan and capture paths whose first register also launches a near
# critical functional path, which cost the functional mode 5 to 17 ps in the tree stages of the first layouts.
# The stage allows 20 ps of that, and the setup that remains is judged at sign-off.
export FLOW_HOLD_SETUP_LOSS = 20
