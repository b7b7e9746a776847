source flow/settings.tcl

read_db $layout_dir/$::env(MEQ_STAGE).odb
write_verilog -remove_cells [list $tap_cell] $layout_dir/$::env(MEQ_STAGE).v
