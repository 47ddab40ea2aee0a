# ----------------------------------------------------------------------------
# picture.tcl   layout picture of the routed slice
# ----------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
set results  $::env(SLICE_RESULTS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L R} {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach sram {fakeregfile_64x64 fakeram_256x64 fakeram_256x128} {
    read_lef $platform/lef/$sram.lef
}
read_def $results/final.def

# Fillers, the M1 rails and the supply nets are left out, so that cells
# and signal wires stay visible at a small size.
save_image -width $::env(PICTURE_WIDTH) \
    -display_option {Instances/Physical/* false} \
    -display_option {Layers/M1 false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(PICTURE_FILE)
