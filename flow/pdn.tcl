# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 under every row, straps on M5 to M7, and the block's supply pins as straps on M8 and M9.
define_pdn_grid -name core_grid -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core_grid -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core_grid -layer M8 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core_grid -layer M9 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}

# The stock via arrays break the deck's cut spacing above M6, so the cut pitch is set by hand there.
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core_grid -layers {M7 M8} -cut_pitch {0.114 0.114}
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM GRID
# The SRAMs bring their supplies as M4 rails across the whole macro. The core's M5 straps run over them and
# drop onto every rail they cross.
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} \
  -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {M4 M5}
