# Base revision
design = "design.json"

[files]
synth = "build/gardant_rx/synth/gardant_rx.v"
def = "build/gardant_rx/final/gardant_rx.def"
gds = "build/gardant_rx/final/gardant_rx.gds"
