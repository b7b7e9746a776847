source [file join [file dirname [info script]] settings.tcl]

read_stage scan_swap

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M8 and M9 only, so M3 to M7 stay free for
# signals apart from the via stacks. The M9 straps are the block's pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
# Each M8 strap is narrow and runs halfway between two rails. A strap over a
# rail blocks that rail's stack to M9.
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -offset $m8_offset \
  -spacing $m8_spacing
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset $m9_offset

# The cut pitch is set on every stack that passes V6 or V8. At the default
# pitch the V6 cuts break the spacing rule, and the V8 cuts the wire check.
# Stacks to the rails are kept to a few columns to leave M3 to M7 tracks.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $m8_m9_cut_pitch -max_columns $stack_columns
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# MACRO GRID
# The M9 pitch is below the buffer macro's width, so the core straps cross
# every macro with both nets and stack straight down to its M4 pins. The
# stacks are kept to a few columns, because a stack as wide as the M9 strap
# leaves M7 pads wider than the M7 width rule allows.
define_pdn_grid -name sram -macro -cells $macro_masters -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo_y]
add_pdn_connect -grid sram -layers {M4 M9} -cut_pitch $m8_m9_cut_pitch -max_columns $stack_columns

pdngen -failed_via_report $layout_dir/pdn_failed_vias.rpt

check_power_grid -net VDD
check_power_grid -net VSS

write_stage pdn
