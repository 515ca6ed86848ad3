# the floorplan step repairs timing before any other step bars these cells
set_dont_use $::env(DONT_USE_CELLS)
