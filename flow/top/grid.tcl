# Power grid stage: M1 and M2 rails, M7 straps onto the tiles' M6 pins, M8 and M9 mesh to the bumps

source flow/top/settings.tcl
source flow/top/views.tcl
read_db $build/floorplan.odb

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Standard cells and mesh
# The spine has no M4 or M6 straps, because its east-west signals need those layers. Its rails
# climb straight to the M7 straps. M8 and M9 carry only power, so their straps are wide.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset $m7_offset -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $mesh_pitch -offset $mesh_offset -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch -offset $mesh_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
# V6 cuts at the default 34 nm apart break the kit's via spacing, so every connection through
# V6 gets an explicit cut pitch, and so does M8 to M9.
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Tiles
define_pdn_grid -name tiles -macro -cells $tile_master
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# Record SRAM
# Its supply pins run along M4. M5 straps cross them and climb to the M8 mesh. The climbs are
# kept two cuts tall, because a stack as wide as the M8 strap would close the M6 tracks that the
# east pins and the SRAM's own pins take over and beside it. The straps take the kit's next
# width after 0.12 um, so that each climb gets more cuts across: the SRAM draws 8.6 mW in
# sign-off's count (its Liberty's power and the 2.5 mW that the specification adds), and with
# 0.12 um straps its supply dropped 11.4 mV, 1.62% of VDD.
define_pdn_grid -name sram -macro -cells $sram_master -halo 0.5
add_pdn_stripe -grid sram -layer M5 -width 0.216 -pitch 1.08 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch 0.078 -max_rows 2

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# Bump sources for the drop analysis
source flow/top/bumps.tcl

write_db $build/grid.odb
write_def $build/grid.def
