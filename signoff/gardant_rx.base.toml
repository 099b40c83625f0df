# Base revision
design = "design.json"

[files]
synth = "build/gardant_rx/synth/gardant_rx.v"
def = "build/gardant_rx/final/gardant_rx.def"
gds = "build/gardant_rx/final/gardant_rx.gds"

# Committed hand-off views against those of make handoff
[[rebuilt]]
committed = "views/gardant_rx/gardant_rx.lef"
built = "build/gardant_rx/views/handoff/gardant_rx.lef"

[[rebuilt]]
committed = "views/gardant_rx/gardant_rx_slow.lib"
built = "build/gardant_rx/views/handoff/gardant_rx_slow.lib"

[[rebuilt]]
committed = "views/gardant_rx/gardant_rx_fast.lib"
built = "build/gardant_rx/views/handoff/gardant_rx_fast.lib"


[[rebuilt]]
committed = "views/gardant_rx/gardant_rx_func.sdc"
built = "build/gardant_rx/views/handoff/gardant_rx_func.sdc"

[[rebuilt]]
committed = "views/gardant_rx/gardant_rx_shift.sdc"
built = "build/gardant_rx/views/handoff/gardant_rx_shift.sdc"
