# Cell restrictions for repair

# Apply the dont-use list before repair
# ORFS starts the floorplan and post-placement repairs without it, so they could reach the barred cells.
set_dont_use $::env(DONT_USE_CELLS)
