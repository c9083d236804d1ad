# dmu sign-off

include = "signoff/dmu.limits.toml"
design = "design.json"

[files]
synth = "build/synth/dmu.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

# Modes, the functional one first
[[mode]]
name = "func"
sdc = ["constraints/dmu_func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/dmu_bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dmu_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/dmu_capture.sdc"]

# Memories, with the testbench's behavioural models
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_512x32_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v"]

# Scan chains are stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by place after global placement, with scan_out gated by scan_mode"

# Register handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.req_out", "u_reg_port.ack_out"]
reason = "four-phase request and acknowledge between cfg_clk and clk, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.xfer_write", "u_reg_port.xfer_addr", "u_reg_port.xfer_wdata", "u_reg_port.read_hold"]
reason = "address, data and read data are held stable from before the request until the acknowledge is seen"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func", "bist"]
reason = "both resets assert asynchronously and release through two-stage reset synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift", "capture"]
reason = "scan_mode bypasses the reset synchronizers, so the tester drives every reset from the pins"

# Static mode pins
[[crossing]]
scheme = "static"
from = ["bist_mode", "scan_mode"]
reason = "the mode pins are set before rst_n is released and held while it is released"
