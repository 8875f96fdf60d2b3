# =============================================================================
# picture.tcl : ECO 1 cells on the final top layout
# =============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# New cells and registers are highlighted, over the cells without wires.
select -type Inst -name eco1_*             -highlight 0
select -type Inst -name *hdr_err_*         -highlight 0
select -type Inst -name *header_error_onu* -highlight 0

save_image \
  -area           $::env(PICTURE_AREA) \
  -width          $::env(PICTURE_WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  $::env(PICTURE_PNG)
exit
