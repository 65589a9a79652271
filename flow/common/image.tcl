# ============================================================
# image.tcl   Layout picture of a stage's DEF
# ============================================================

set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Cells, macros and pins; supply nets off so that the placement shows
save_image -resolution $::env(IMAGE_RESOLUTION) \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option [list "Misc/Scale bar" true] \
    $::env(IMAGE_PNG)
