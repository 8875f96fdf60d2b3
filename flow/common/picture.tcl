# =============================================================================
# picture.tcl : layout picture of a placed level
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

# Cells, macros and pins without the supply grid, whose rails would cover
# the rows at this scale. PICTURE_CLOCK draws the clock nets over the macros
# alone.
set options {{Nets/Power false} {Nets/Ground false}}
if {[info exists ::env(PICTURE_CLOCK)] && $::env(PICTURE_CLOCK)} {
  lappend options {Nets/Signal false} {Instances/StdCells/* false} {Nets/Clock true}
}
save_image \
  -width $::env(PICTURE_WIDTH) \
  {*}[concat {*}[lmap option $options { list -display_option $option }]] \
  $::env(PICTURE_PNG)
