# SHIFT ANALYSIS WITH CLOCK GATES
# The timer passes no clock edge through a gate whose test enable is held at 1, so with the case analysis on
# scan_en every gated register and macro would be unclocked in shift, and hold repair would miss them. The
# case analysis moves from the port to the scan enables of the registers, and the gates' test enables are left
# free. The sign-off's own shift timing reads constraints/shift.sdc unchanged.
unset_case_analysis [get_ports scan_en]
set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "name == SE"]
