source flow/hru/setup.tcl
load_stage 2_floorplan.odb

# M8 and M9 carry no resistance in the platform, which stops the grid
# analysis, so they get the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The top's own rows get M1 and M2 rails, M5 and M6 straps in the band and
# the west column, and M7 straps over the whole die, which also land on the
# lanes' M6 pins. M8 and M9 carry the supply from the pins above.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.592 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 8.64 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 5.0 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the stock via arrays break the cut spacing above M6
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# lanes
# Each lane's supply pins are M6 straps, reached by the M7 straps above.
define_pdn_grid -name lanes -macro -cells hru_lane -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

# mask SRAMs
define_pdn_grid -name sram -macro -cells fakeram_256x64 -voltage_domains CORE \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_pdn.odb
