export DESIGN_JSON ?= designs/vbs_tile.json
export SDC_FILE ?= constraints/vbs_tile_flow.sdc
export CLOCK_PERIOD_PS = 943

# synthesis
export KEEP_MIN_COST ?= 2000

# floorplan
export DIE_WIDTH ?= 105.6
export DIE_HEIGHT ?= 105.6
export TARGET_UTILIZATION = 58

# placement
export PLACE_DENSITY ?= 0.68
export PLACE_REPAIR_TIMING ?= 1

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# repair margins (ps): hold inside a block reads a few ps worse in flat timing than alone
export SETUP_MARGIN_PS ?= 10
export HOLD_MARGIN_PS ?= 10
export LAYER_ADJUSTMENT ?= 0.25
export CONGESTION_ITERATIONS ?= 30
