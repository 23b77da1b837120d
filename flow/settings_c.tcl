# Derivative C settings

# Floorplan
# C fits variant b's die: 232 rows give its 62.64 um core and 334.8 x 66.96 um die.
set core_rows 232
