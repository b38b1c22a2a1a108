include = ["signoff/mlat_chip.limits.toml", "signoff/mlat_chip.common.toml"]
design = "design.json"

# Layout folder, another with -D layout=FOLDER
[vars]
layout = "build/layout"

[files]
synth = "build/synth/mlat_chip.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"
