# Decoder tile power grid: M1 and M2 rails along the rows, M5 straps across them as the supply pins,
# onto which the top drops its via stacks from M8
source flow/common/stage.tcl
source flow/dec_tile/settings.tcl
open_stage scan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name tile -pins [concat M1 $PDN_STRAP_LAYERS]
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer $PDN_STRAP_LAYERS -width $PDN_STRAP_WIDTH -spacing 0.072 -pitch $PDN_STRAP_PITCH \
    -offset [expr {$PDN_STRAP_PITCH / 4}]
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers [list M2 $PDN_STRAP_LAYERS]
pdngen

save_stage power
