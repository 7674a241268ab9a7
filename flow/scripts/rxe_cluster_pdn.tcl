# Top power grid: rails and M5/M6 straps in the spine and channel, M7/M8/M9 straps over the whole die
# landing on the partitions' M6 supply pins; the bumps sit on M9 at a 50 um pitch.

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Standard cell grid and the mesh above it
define_pdn_grid -name top_grid -pins M9
add_pdn_stripe -grid top_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# M7 straps every 5.4 um on each rail, so that no point of a partition's M6 supply pins is more than
# 2.7 um from a via up to the mesh; at 10.8 um the M6 run to the nearest via set the top's drop
add_pdn_stripe -grid top_grid -layer M7 -width 0.544 -spacing 0.096 -pitch 5.4 -offset 2.0
# M8 and M9 carry only the grid and are thin (0.4 ohm a square), so they are mostly metal: 1.8 um
# straps every 6.25 um, under the two-cut width of 1.805 um, 1.0 um apart as the wide-metal spacing
# table asks, and on a pitch that divides the 50 um bump pitch, so every bump column lands on a strap
add_pdn_stripe -grid top_grid -layer M8 -width 1.8 -spacing 1.0 -pitch 6.25 -offset 5.9
add_pdn_stripe -grid top_grid -layer M9 -width 1.8 -spacing 1.0 -pitch 6.25 -offset 5.9
add_pdn_connect -grid top_grid -layers {M1 M2}
add_pdn_connect -grid top_grid -layers {M2 M5}
add_pdn_connect -grid top_grid -layers {M5 M6}
# Cut pitches keep the V6 and V8 arrays within the deck's spacing, which pdngen's defaults break
add_pdn_connect -grid top_grid -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top_grid -layers {M7 M8}
add_pdn_connect -grid top_grid -layers {M8 M9} -cut_pitch 0.114

# Partitions: the M7 straps drop onto their M6 pins
define_pdn_grid -name partition_grid -macro -cells rxe_scan -halo {0 0 0 0} -orient {R0 MX}
add_pdn_connect -grid partition_grid -layers {M6 M7} -cut_pitch 0.078

# SRAMs: their M4 supply bars join the M5 straps above them
define_pdn_grid -name sram_grid -macro -cells {fakeram7_2048x39 fakeram7_256x256 fakeram_256x128} \
  -halo {2.0 2.0 2.0 2.0} -orient {R0 MX MY R180}
add_pdn_connect -grid sram_grid -layers {M4 M5}
