# Synthesis for the ECO. The first run repeats the release's synthesis and
# records how its operators were built; the second builds the patched RTL
# like that, so that unchanged logic keeps the release's structure and the
# proof against the ECO's layout stays within reach.
# Arguments: record|like, choices file, then those of synth.tcl.
set eco_mode [lindex $argv 0]
set eco_choices [lindex $argv 1]
set argv [lrange $argv 2 end]

rename synthesize synthesize_plain
proc synthesize {args} {
  if {$::eco_mode eq "like"} {
    synthesize_plain {*}$args -like $::eco_choices
  } else {
    synthesize_plain {*}$args
    report_choices > $::eco_choices
  }
}

source [file join [file dirname [info script]] synth.tcl]
