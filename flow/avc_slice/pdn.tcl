# Slice power grid

source [file dirname [info script]]/settings.tcl

open_stage 1_floorplan SS

# Connect the supply pins of cells and SRAMs
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, upright M5 straps, and M6 straps across the whole slice.
# The M6 straps are the slice's supply pins, which the top joins from M7 at
# any of its strap positions. The pattern repeats every 5.4 um, so it is the
# same in the mirrored copies. The M5 offset keeps every strap off the SRAMs'
# east and west edges, where a strap would only half cover a supply bar.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Join the SRAMs' M4 supply bars to the M5 straps that cross them
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE -halo {0.54 1.08 0.54 1.08}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Fail on a supply net that does not reach its pins
foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage 2_pdn
