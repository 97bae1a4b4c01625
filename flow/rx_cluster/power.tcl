# Receive cluster top power grid: an M8 and M9 mesh over the whole die, with via stacks down to the
# tiles' M5 straps, to M5 straps over the SRAMs and to the top's rows
source flow/common/stage.tcl
source flow/rx_cluster/settings.tcl
open_stage scan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / $dbu}]
set core_y [expr {[$core yMin] / $dbu}]

# M9 straps under the bumps
# Bumps stand on a BUMP_PITCH grid for each rail from the die's corner, VDD at half a pitch and VSS at
# a whole pitch in both directions. The straps repeat at M9_STRAP_PITCH per rail with VDD on its
# multiples, so every bump column has two straps of its own rail under its pad.
set m9_offset [expr {$M9_STRAP_PITCH - $core_x}]
set m8_offset [expr {$M8_STRAP_PITCH / 4}]

# Top rows and mesh
define_pdn_grid -name top -pins M9 -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $M5_STRAP_PITCH -offset [expr {$M5_STRAP_PITCH / 4}]
add_pdn_stripe -grid top -layer M8 -width $M8_STRAP_WIDTH -pitch $M8_STRAP_PITCH -offset $m8_offset
add_pdn_stripe -grid top -layer M9 -width $M9_STRAP_WIDTH -pitch $M9_STRAP_PITCH -offset $m9_offset
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# Stacks through M6 and M7 and vias between M8 and M9 get wider cut pitches than pdngen's own, which
# break the kit's V6, V7 and V8 spacing rules.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Tiles: a stack from every M8 stripe onto every M5 strap of the tile
define_pdn_grid -macro -name tiles -cells {^dec_tile$} -starts_with POWER
add_pdn_connect -grid tiles -layers {M5 M8} -cut_pitch 0.078

# SRAMs: M5 straps across their M4 supply pins
define_pdn_grid -macro -name srams -cells {^fakeram7_64x256$} -starts_with POWER
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch [expr {$M5_STRAP_PITCH / 2}] \
    -offset [expr {$M5_STRAP_PITCH / 8}]
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M8} -cut_pitch 0.078

pdngen

check_power_grid -net VDD
check_power_grid -net VSS
source flow/rx_cluster/bumps.tcl

save_stage power
write_def $out/power.def
