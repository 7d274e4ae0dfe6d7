# the release's top settings and scripts, with fourteen of the grade's own tile
include $(FLOW_DIR)/emsplit/config.mk

export DESIGN_NAME = emsplit_grade26
export DESIGN_NICKNAME = emsplit_grade26
export TOP_TILE = fit_tile_grade26
