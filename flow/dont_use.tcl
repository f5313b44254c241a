# The repair steps of the floorplan keep to the synthesis cells.
set_dont_use $::env(DONT_USE_CELLS)
