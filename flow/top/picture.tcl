# ----------------------------------------------------------------------------
# picture.tcl   layout picture of the placed top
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
read_def $results/detail_place.def

# Only M9 is drawn, with the bump straps and the macro's analog pins, so
# that the slices, the keep-out and the unit regions stay visible.
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list Layers/$layer false]
}
save_image -width $::env(PICTURE_WIDTH) {*}$options \
    -display_option {Instances/Physical/* false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    $::env(PICTURE_FILE)
