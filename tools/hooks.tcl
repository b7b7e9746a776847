# Steps of the layout flow that use the router's own commands and options.
# The stage scripts under flow/ call these procedures, so that a change of
# router touches this file alone.

# CLOCK TREE
proc build_clock_trees {buffers root_buffer max_skew max_slew} {
  clock_tree_synthesis -buf_list $buffers -root_buf $root_buffer \
    -max_skew $max_skew -max_slew $max_slew -no_inverters
}

proc balance_clock_trees {max_skew} {
  repair_clock_tree -max_skew $max_skew
}

# HOLD
# Only the ends that miss the margin are padded, and only up to it. The
# router otherwise also pads ends that meet it narrowly and aims past it.
proc repair_hold_timing {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}

# EXTRACTION
proc use_extraction_rules {rules} {
  set_extraction_rules_file $rules
}

proc extract_for_timing {} {
  extract_parasitics -for_timing
}

proc extract_for_spef {} {
  extract_parasitics
}

# EDIT SESSION
# Opened before the edits of a routed layout, so that the router can tell
# the changed nets.
proc open_edit_session {} {
  follow_edits
}

# Routes the nets that the edits changed, globally and in detail, extracts
# them and returns the router's figures as a dict.
proc route_edit_session {} {
  return [follow_edits -detailed]
}

# ECO
proc repair_routed {setup_margin hold_margin} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -hold_args {-hold_missed_only}
}
