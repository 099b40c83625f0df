# Gardant-RX sign-off configuration, all three revisions
# The base revision is signed off with the defaults. The functional ECO is
# the variant eco: -D variant=eco -D name_suffix=-eco, and the same change on
# the spare cells the variant metal: -D variant=metal -D name_suffix=-metal.
# The DRC with the kit's extra rules is the decks variant extra:
# -D decks=extra.
include = ["signoff/gardant_rx.limits.toml", "signoff/ir_feed.toml", "signoff/gardant_rx.$variant.toml",
           "signoff/decks.$decks.toml"]
name = "gardant_rx$name_suffix"
patience = 3

[vars]
variant = "base"
name_suffix = ""
decks = "main"

# slot buffers, channel store, covariance store
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# power and IR drop at full load, in the workload run's window with the chain busy
[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "presetn"]
modes = ["func"]
reason = "each reset pin is asserted asynchronously and released through the synchronizer of its own clock"

# test mode bypasses the reset synchronizers
[[crossing]]
scheme = "other"
from = ["rst_core_n", "presetn"]
modes = ["shift"]
reason = "in test mode the reset synchronizers pass the pins straight to the flip-flops, and the tester releases them within its input window, which the shift mode times with recovery and removal at every flip-flop"

# reset pins in test mode, driven by the tester like the scan ports
[[timing.port]]
name = ["rst_core_n", "presetn"]
modes = ["shift"]
input_pct = [0, 25]

# APB bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_reg.u_apb.req", "u_reg.u_core.ack"]
reason = "four-phase request and acknowledge of the APB bridge, each level through two flip-flops"

[[crossing]]
scheme = "qualified"
from = ["u_reg.u_apb.held_addr", "u_reg.u_apb.held_write", "u_reg.u_apb.held_wdata", "u_reg.u_core.held_rdata"]
reason = "held transfer and read data, loaded only while the handshake is idle and taken after the synchronized request or acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg.u_file.irq_level"]
reason = "interrupt status level into pclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg.u_core.core_ready"]
reason = "core-reset indicator into pclk, which makes the APB side refuse transfers while the core is in reset"

# test mode only changes between functional and test use
[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "test_mode is held at 0 in functional use and at 1 throughout test"

# scan is stitched in layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched into eight chains after placement; the comparison is in functional mode, with scan_en and test_mode low, and test mode is left to the project's own tests"
