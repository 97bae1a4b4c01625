# Picture of a placed level, from its DEF
set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(OUT)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro_lef $::env(MACRO_LEFS) {
    read_lef $macro_lef
}
read_def $out/$::env(STAGE).def

# The supply mesh would cover everything else. The picture is drawn large, since a cell is less than a
# pixel at a small size, and scaled down for the documents.
save_image -width 4800 -display_option {Nets/Power false} -display_option {Nets/Ground false} $out/$::env(STAGE).png
