# the release's top settings and scripts, with sixteen of the derivative's own tile
include $(FLOW_DIR)/emsplit/config.mk

export DESIGN_NAME = emsplit16
export DESIGN_NICKNAME = emsplit16
export TOP_TILE = fit_tile16
