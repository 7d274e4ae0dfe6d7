# the release's tile settings and scripts, under the grade's name
include $(FLOW_DIR)/fit_tile/config.mk

export DESIGN_NAME = fit_tile_grade26
export DESIGN_NICKNAME = fit_tile_grade26

# spares: at 959 ps a change can spend less on its detour (Implementation plan, Spares of the
# grade), so the units stand closer, as many as the spare area share allows
export SPARE_UNITS = 72
export SPARE_REACH = 18
