# =============================================================================
# modes.tcl : every sign-off mode at every corner in one session
# =============================================================================

# Each mode of mode_constraints reads its own constraints, with SIGNOFF_MODE
# naming it as sign-off does, and gets a scene at every corner of the
# session. The first mode takes over the corners' own scenes. Repairs and
# reports then see every mode at once, so that hold is repaired in the
# shift mode too and no mode's setup is given away for another's. Called
# again once the tree stands, it reads the constraints anew, so that port
# budgets count from the mean clock arrival.
proc read_modes {} {
  global mode_constraints corners
  set first 1
  dict for {mode file} $mode_constraints {
    set_mode $mode
    set ::env(SIGNOFF_MODE) $mode
    read_sdc $file
    if {!$first && ![info exists ::mode_scenes($mode)]} {
      foreach corner $corners {
        define_scene ${mode}_$corner -mode $mode -liberty $::corner_libraries($corner)
      }
      set ::mode_scenes($mode) 1
    }
    set first 0
  }
  unset ::env(SIGNOFF_MODE)
  set_mode [lindex [dict keys $mode_constraints] 0]
}
