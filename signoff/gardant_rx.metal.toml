# Metal revision: rounding in the channel-store write-back, on spare cells
# The patched RTL and testbench are those of the functional ECO.
design = "build/gardant_rx-eco/design.json"

# The reference netlist is the ECO's synthesis of the same patched RTL with
# the base script and settings. The patch block's own netlist covers the
# block alone, so it cannot stand for the design.
[files]
synth = "build/gardant_rx-eco/synth/gardant_rx.v"
def = "build/gardant_rx-metal/final/gardant_rx.def"
gds = "build/gardant_rx-metal/final/gardant_rx.gds"

# Every cell of the base, fill included, stays where it is, so only metal
# and via layers may change. The grid alone uses TopMetal1 and TopVia1, and
# TopMetal2 and TopVia2 belong to the chip top and hold nothing here.
[frozen]
start = "build/gardant_rx/final/gardant_rx.def"
keep = ["base_layers", "ports", "clock_tree", "pins", "pin_order", "outline"]
layers = ["TopMetal1", "TopVia1", "TopMetal2", "TopVia2"]
reason = "the metal revision wires the rounding logic from the base layout's spare cells and changes no placed cell"

[[goal]]
figure = "cells_added"
max = 0

# The patch's 60 new nets, the 17 estimate nets whose pins changed and the
# 59 tie nets of the spares that it takes, whose wires are cleared
# (rerouted_nets.txt of the layout stage)
[[goal]]
figure = "nets_rerouted"
max = 136

# Committed hand-off views against those of make metal-handoff
[[rebuilt]]
committed = "views/gardant_rx-metal/gardant_rx.lef"
built = "build/gardant_rx-metal/views/handoff/gardant_rx.lef"

[[rebuilt]]
committed = "views/gardant_rx-metal/gardant_rx_slow.lib"
built = "build/gardant_rx-metal/views/handoff/gardant_rx_slow.lib"

[[rebuilt]]
committed = "views/gardant_rx-metal/gardant_rx_fast.lib"
built = "build/gardant_rx-metal/views/handoff/gardant_rx_fast.lib"

[[rebuilt]]
committed = "views/gardant_rx-metal/gardant_rx_func.sdc"
built = "build/gardant_rx-metal/views/handoff/gardant_rx_func.sdc"

[[rebuilt]]
committed = "views/gardant_rx-metal/gardant_rx_shift.sdc"
built = "build/gardant_rx-metal/views/handoff/gardant_rx_shift.sdc"
