source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_def $layout_dir/final.def

# CELLS OF THE ECO
# The logic of the edit in one colour and the hold cells in another, over
# the macros alone. The cells of release 1.0 and the wires are hidden.
set commands {}
foreach {stage group} {edit 0 hold 1} {
  set channel [open $layout_dir/${stage}_cells.txt]
  foreach line [split [string trim [read $channel]] "\n"] {
    set name [lindex [split $line "\t"] 0]
    lappend commands [list select -type Inst -name $name -highlight $group]
  }
  close $channel
}

set image [file normalize $layout_dir/eco.png]
gui::show [join [concat [list \
  {gui::set_display_controls "Shape Types/Routing/*" visible false} \
  {gui::set_display_controls "Nets/Power" visible false} \
  {gui::set_display_controls "Nets/Ground" visible false} \
  {gui::set_display_controls "Instances/Physical/*" visible false} \
  {gui::set_display_controls "Instances/StdCells/*" visible false} \
  {gui::set_display_controls "Misc/Scale bar" visible true}] \
  $commands \
  [list {gui::fit} "save_image -resolution 0.1 $image"]] "\n"] false
