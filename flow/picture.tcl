source [file join [file dirname [info script]] settings.tcl]

set stage repair
if {[info exists ::env(MEQ_STAGE)]} { set stage $::env(MEQ_STAGE) }

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_def $layout_dir/$stage.def

# VIEW
# The display controls only work inside the viewer, which is opened without a
# window and closed again. Supply wiring and physical cells are hidden, so the
# placed cells and macros stand out.
set image [file normalize $layout_dir/$stage.png]
gui::show [join [list \
  {gui::set_display_controls "Shape Types/Routing/*" visible false} \
  {gui::set_display_controls "Nets/Power" visible false} \
  {gui::set_display_controls "Nets/Ground" visible false} \
  {gui::set_display_controls "Instances/Physical/*" visible false} \
  {gui::set_display_controls "Misc/Scale bar" visible true} \
  {gui::fit} \
  "save_image -resolution 0.1 $image"] "\n"] false
