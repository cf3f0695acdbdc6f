source [file join [file dirname [info script]] libs.tcl]
set out $::env(OUT_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

read_verilog $out/1_synth.v
link_design vbs_tile

# outline
# the core is a whole number of sites and rows, two rows inside the die
set margin 0.54
set sites [expr {int(($::env(DIE_WIDTH) - 2 * $margin) / 0.054)}]
set rows [expr {int(($::env(DIE_HEIGHT) - 2 * $margin) / 0.27)}]
set width [expr {$sites * 0.054 + 2 * $margin}]
set height [expr {$rows * 0.27 + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $width $height] \
    -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $platform/openRoad/make_tracks.tcl

# taps
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L

report_design_area
write_db $out/2_1_floorplan.odb
