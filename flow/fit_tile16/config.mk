# the release's tile settings and scripts, under the derivative's name in a squarer core
include $(FLOW_DIR)/fit_tile/config.mk

export DESIGN_NAME = fit_tile16
export DESIGN_NICKNAME = fit_tile16
export TILE_ASPECT = 0.92
