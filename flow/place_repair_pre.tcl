# The repair steps of the placed design keep to the synthesis cells.
set_dont_use $::env(DONT_USE_CELLS)

# The stage's constraints were written at the floorplan, before the scan stitch added the lockup
# latch of the scan link, so they lack the link's exceptions. The constraints are read again, so
# that setup repair times the placed design as the later stages and sign-off do.
read_sdc $::env(CONSTRAINTS_SDC)
