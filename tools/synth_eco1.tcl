# synthesis of one release against another: tools/synth.tcl as it stands, with its build steered by the choices of
# an earlier run (SYNTH_LIKE) and its own choices written for a later one (SYNTH_CHOICES)
rename synthesize synthesize_as_released
proc synthesize {args} {
  if {[info exists ::env(SYNTH_LIKE)]} {
    lappend args -like $::env(SYNTH_LIKE)
  }
  synthesize_as_released {*}$args
  if {[info exists ::env(SYNTH_CHOICES)]} {
    report_choices > $::env(SYNTH_CHOICES)
  }
}

source [file join [file dirname [info script]] synth.tcl]
