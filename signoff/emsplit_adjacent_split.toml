include = ["signoff/emsplit.limits.toml", "signoff/emsplit.common.toml"]
design = "build/eco/adjacent_split/design.json"
patience = 4

# the patched copy's sources, vectors and netlist (make emsplit_adjacent_split-synth), and the top
# after the change's round of the ECO stage (make emsplit_adjacent_split-final)
[vars]
flow = "build/flow"

[files]
synth = "$flow/emsplit_adjacent_split/synth.v"
def = "$flow/emsplit_adjacent_split/final.def"
gds = "$flow/emsplit_adjacent_split/final.gds"

# a metal change of release 1.3's final top
[frozen]
start = "$flow/emsplit/final.def"
keep = ["ports", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]
except = ["spare_0_0"]
reason = "spare_0_0 is the spare flip-flop that holds the split rule: its clock input moves from its unit's tie net to the leaf below the threshold's clock gate, so that it loads exactly when the threshold does, and that adds one sink to the clock tree"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the committed hand-off views are the changed top's
[[rebuilt]]
committed = "views/emsplit.lef"
built = "$flow/emsplit_adjacent_split/views/emsplit.lef"

[[rebuilt]]
committed = "views/emsplit_*.lib"
built = "$flow/emsplit_adjacent_split/views/emsplit_*.lib"
