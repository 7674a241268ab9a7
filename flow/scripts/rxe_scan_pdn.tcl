# Partition power grid: M1/M2 rails, M5/M6 straps, supply pins on M6 for the top's M7 straps

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Standard cell grid
define_pdn_grid -name core_grid -pins M6
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 straps every 2.7 um on each rail, so that a row that ends at an SRAM's halo, where its rails
# meet no strap on that side, still reaches one within 2.7 um
add_pdn_stripe -grid core_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}

# SRAMs: their M4 supply bars join the M5 straps above them
define_pdn_grid -name sram_grid -macro -cells {fakeram_256x64 fakeram_256x128} \
  -halo {2.0 2.0 2.0 2.0} -orient {R0 MX MY R180}
add_pdn_connect -grid sram_grid -layers {M4 M5}
