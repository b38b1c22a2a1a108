include = ["signoff/mlat_chip.limits.toml", "signoff/mlat_chip.common.toml"]

# Patched RTL and bench, described by make eco-src
design = "$eco/src/design.json"

# ECO folder and its base layout, others with -D eco=FOLDER -D base=FOLDER
[vars]
eco = "build/eco"
base = "build/layout"

[files]
synth = "$eco/synth/mlat_chip.v"
def = "$eco/6_final.def"
gds = "$eco/6_final.gds"

# Metal-only change on spare cells. The spare flop was on the clock tree
# from the start, and the change routes on Metal1 to Metal5 only.
[frozen]
start = "$base/6_final.def"
keep = ["ports", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["Cont", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
