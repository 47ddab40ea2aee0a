# ----------------------------------------------------------------------------
# picture.tcl   layout picture of the routed top
# ----------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
set results  $::env(TOP_RESULTS)
set vt_tag   [dict create LVT L RVT R SLVT SL]
set views    [file normalize [file dirname [info script]]/../../views]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(TOP_VT) {
    read_lef $platform/lef/asap7sc7p5t_28_[dict get $vt_tag $vt]_1x_220121a.lef
}
read_lef $views/rf_frontend.lef
read_lef $::env(SLICE_LEF)
read_def $results/final.def

# The supply nets, the M1 rails and the fillers are left out, so that the
# slices, the macro's keep-out and the top's cells and signal wires stay
# visible at a small size.
save_image -width $::env(PICTURE_WIDTH) \
    -display_option {Instances/Physical/* false} \
    -display_option {Layers/M1 false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(PICTURE_FILE)
