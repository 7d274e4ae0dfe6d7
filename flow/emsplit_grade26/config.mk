# the release's top settings and scripts, with fourteen of the grade's own tile
include $(FLOW_DIR)/emsplit/config.mk

export DESIGN_NAME = emsplit_grade26
export DESIGN_NICKNAME = emsplit_grade26
export TOP_TILE = fit_tile_grade26

# clock tree: the clock gates on a leaf of their own, three stages from the port stage 2 um north
# of the channel's axis, on the channel's rows, and sink clusters of at most 40 um, with which the
# centre column's tree took one level less
export TOP_GATES_STAGES = 3
export TOP_GATES_OFFSET = 2
export CTS_ARGS = -max_skew 40 -sink_clustering_max_diameter 40
