source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_def $layout_dir/global_route.def

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
set_thread_count $thread_count

# VIEW
# The DEF holds no global routes, so they are made again with the same layers
# and adjustment. This runs inside the viewer, because the congestion map
# only takes the data of a route made while it is open.
set image [file normalize $layout_dir/global_route_congestion.png]
gui::show [join [list \
  {global_route -allow_congestion} \
  {gui::set_display_controls "Layers/*" visible false} \
  {gui::set_display_controls "Nets/*" visible false} \
  {gui::set_display_controls "Instances/*" visible false} \
  {gui::set_display_controls "Heat Maps/Routing Congestion" visible true} \
  {gui::set_heatmap Routing ShowLegend 1} \
  {gui::set_heatmap Routing rebuild} \
  {gui::set_display_controls "Misc/Scale bar" visible true} \
  {gui::fit} \
  "save_image -resolution 0.1 $image"] "\n"] false
