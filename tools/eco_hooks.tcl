# Steps of the ECO that use the router's own commands. The ECO scripts under
# eco/ call these procedures.

# HOLD
# Pads only the ends under the margin, with buffers alone. Cells already
# placed are neither moved nor resized.
proc repair_hold_in_place {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only -skip_cell_moves -skip_placing_again \
    -skip_size_down -match_cell_footprint
}

# SETUP
# Repairs the ends under the margin with sizes of the same footprint and
# new buffers alone. Cells already placed are not moved.
proc repair_setup_in_place {margin} {
  repair_timing -setup -setup_margin $margin -skip_cell_moves -skip_placing_again -match_cell_footprint
}
