# The repair steps of the floorplan and of the placed design keep to the synthesis cells.
set_dont_use $::env(DONT_USE_CELLS)
