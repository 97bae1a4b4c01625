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
# Bumps stand on a BUMP_PITCH grid for each rail (see bumps.tcl). The M9 straps repeat at
# M9_STRAP_PITCH per rail with VDD on its multiples, so every bump column has two straps of its own
# rail under its pad. M8 is kept narrow and dense: a via stack from an M8 stripe onto an M5 strap is
# as tall as the stripe is wide, and the kit allows M6 at most 0.64 um across its direction. Stripes
# of 1 um or longer need 1 um between them, and M9 may be at most 2 um wide.
set m9_offset [expr {$M9_STRAP_PITCH - $core_x}]

# M8 pairs centred on the tiles' middle
# The top's drop analysis feeds each tile at the middle of its M5 straps, so a VDD and a VSS stripe
# straddle that line, each a quarter pitch from it.
set tile_middle ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "dec_tile"} {
        set box [$inst getBBox]
        set tile_middle [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        break
    }
}
set vdd_stripe [expr {$tile_middle - $M8_STRAP_PITCH / 4}]
set m8_offset [expr {fmod($vdd_stripe - $core_y, $M8_STRAP_PITCH)}]
if {$m8_offset < 0} {
    set m8_offset [expr {$m8_offset + $M8_STRAP_PITCH}]
}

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
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch $M5_STRAP_PITCH \
    -offset [expr {$M5_STRAP_PITCH / 4}]
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M8} -cut_pitch 0.078

pdngen

foreach net_name {VDD VSS} {
    set nearest ""
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M8"} {
                continue
            }
            set middle [expr {([$wire yMin] + [$wire yMax]) / 2.0 / $dbu}]
            if {$nearest eq "" || abs($middle - $tile_middle) < abs($nearest - $tile_middle)} {
                set nearest $middle
            }
        }
    }
    puts [format "power: %s M8 stripe at %.3f um, %.3f um from the tiles' middle" $net_name $nearest [expr {$nearest - $tile_middle}]]
}

check_power_grid -net VDD
check_power_grid -net VSS
source flow/rx_cluster/bumps.tcl

save_stage power
write_def $out/power.def
