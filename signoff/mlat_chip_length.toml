# The layout stage writes the cells that it changed, and the goals on their
# counts, into $length/frozen_except.toml
include = ["signoff/mlat_chip.limits.toml", "signoff/mlat_chip.common.toml", "$length/frozen_except.toml"]

# Patched RTL and bench, described by make length-eco-src
design = "$length/src/design.json"

# ECO folder and its start layout, the queue-overflow ECO's, others with
# -D length=FOLDER -D base=FOLDER
[vars]
length = "build/length-eco"
base = "build/eco"

[files]
synth = "$length/synth/mlat_chip.v"
def = "$length/6_final.def"
gds = "$length/6_final.gds"

# Functional change on the queue-overflow ECO's routed layout: new cells in
# free sites and new metal. The ports, pads and outline stay, no start cell
# moves, and the clock trees change only at the sinks of the registers that
# the change adds and removes.
[frozen]
start = "$base/6_final.def"
keep = ["ports", "pin_order", "outline", "placement", "clock_tree"]
reason = "the change removes the gates and registers that the overlap-length rule replaces and adds its own, whose flops join the clock trees"

# The stage places new cells in free sites alone and holds every start
# cell where it stands
[[goal]]
figure = "cells_moved"
max = 0
