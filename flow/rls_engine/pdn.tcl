# Power grid: M1 and M2 rails, M5 straps, supply pins on M5

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps
# The straps run on over the SRAMs, whose obstructions end at M4, and the macro
# grid below joins them to the SRAMs' M4 supply pins. The rows in the gaps between
# SRAMs carry rails under the column, which tie its straps to the rest.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# SRAMs
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram7_64x256 -halo {0 0 0 0}
add_pdn_connect -grid sram -layers {M4 M5}
