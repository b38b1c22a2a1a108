include = ["signoff/mlat_chip.limits.toml", "signoff/mlat_chip.common.toml"]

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
