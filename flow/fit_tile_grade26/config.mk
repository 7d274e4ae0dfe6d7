# the release's tile settings and scripts, under the grade's name
include $(FLOW_DIR)/fit_tile/config.mk

export DESIGN_NAME = fit_tile_grade26
export DESIGN_NICKNAME = fit_tile_grade26
