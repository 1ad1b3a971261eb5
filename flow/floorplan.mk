export FLOORPLAN_DIE_WIDTH = 255.204
export FLOORPLAN_DIE_HEIGHT = 196.29
export FLOORPLAN_STRIP_HEIGHT = 5.13
export FLOORPLAN_BAND_HEIGHT = 19.98
export FLOORPLAN_PARTITION_HEIGHT = 171.18
export FLOORPLAN_KEEPOUT = 25.0
export FLOORPLAN_TAG_ROW_X = 27.0
export FLOORPLAN_TAG_ROW_Y = 18.0
export FLOORPLAN_BANK_CHANNEL = 14.472
export FLOORPLAN_MACRO_GAP = 0.54
export FLOORPLAN_DENSITY_MAX = 70
export FLOORPLAN_PIN_BAND = 0.48
export GRID_M5_PITCH = 5.4
# the first M5 strap pair stays clear of every SRAM pin edge, where a via of the grid would stand
# 36 nm from the pin wires
export GRID_M5_OFFSET = 1.5
