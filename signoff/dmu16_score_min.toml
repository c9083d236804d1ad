# dmu16_score_min sign-off, release 1.2 of the 16-lane grade

include = "signoff/dmu16_score_min.limits.toml"
design = "eco/score_min/design.json"

[files]
synth = "build/dmu16_score_min/synth/dmu.v"
def = "build/dmu16_score_min/layout/final.def"
gds = "build/dmu16_score_min/layout/final.gds"

# Static drop at the virus power, fed at the chip's taps on TopMetal1
# Each strap pair is centred on its tap point, and each rail's point lies on its own strap, 2 um inside the die
# edge (flow/power_sources.tcl).
[power]
mode = "func"
corner = "typ_1p20V_25C"
sources.VDD = [["TopMetal1", 555.40, 1729.24], ["TopMetal1", 1115.80, 1729.24], ["TopMetal1", 1676.20, 1729.24], ["TopMetal1", 742.20, 2.00], ["TopMetal1", 1489.40, 2.00]]
sources.VSS = [["TopMetal1", 565.40, 1729.24], ["TopMetal1", 1125.80, 1729.24], ["TopMetal1", 1686.20, 1729.24], ["TopMetal1", 752.20, 2.00], ["TopMetal1", 1499.40, 2.00]]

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

# Register port bits that no register reads
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "reg_addr is a byte address whose bits 1:0 are ignored, and no register field lies above bit 11 of reg_wdata"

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

# Kit DRC without the extra rules, as a release of over 10,000 cells runs it
# The extra rules took over 75 minutes on two of their six parts for this die, so they run apart from the whole run.
[decks]
extra_rules = false

# Release 1.1's routed layout, which the change keeps
# No layer is frozen, because the change's own nets are rerouted on Metal2 to TopMetal1 and reach their pins through
# Via1. The supply wiring is compared with release 1.1's by an own check.
[frozen]
start = "build/dmu16/layout/final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.2 is an engineering change on release 1.1's routed layout"
# Exceptions, written by flow/frozen_except.py from the change's cell list
# The new registers join the clock tree as sinks, and a copy of a full leaf buffer clocks those it can't take.
# The gates removed drove only the changed registers' old data inputs. Fillers are not judged.
except = [
    "u_refine.g_cand_entry[0].entry[20]$_DFF_P_",
    "u_refine.g_cand_entry[1].entry[20]$_DFF_P_",
    "u_refine.g_cand_entry[2].entry[20]$_DFF_P_",
    "u_refine.g_cand_entry[3].entry[20]$_DFF_P_",
    "u_refine.head[20]$_DFFE_PP_",
    "u_refine.read_row[0]$_DFF_P_",
    "u_refine.read_row[1]$_DFF_P_",
    "u_refine.row_score_min[0]$_DFFE_PP_",
    "u_refine.row_score_min[10]$_DFFE_PP_",
    "u_refine.row_score_min[11]$_DFFE_PP_",
    "u_refine.row_score_min[12]$_DFFE_PP_",
    "u_refine.row_score_min[13]$_DFFE_PP_",
    "u_refine.row_score_min[14]$_DFFE_PP_",
    "u_refine.row_score_min[15]$_DFFE_PP_",
    "u_refine.row_score_min[1]$_DFFE_PP_",
    "u_refine.row_score_min[2]$_DFFE_PP_",
    "u_refine.row_score_min[3]$_DFFE_PP_",
    "u_refine.row_score_min[4]$_DFFE_PP_",
    "u_refine.row_score_min[5]$_DFFE_PP_",
    "u_refine.row_score_min[6]$_DFFE_PP_",
    "u_refine.row_score_min[7]$_DFFE_PP_",
    "u_refine.row_score_min[8]$_DFFE_PP_",
    "u_refine.row_score_min[9]$_DFFE_PP_",
    "u_refine.row_tag$_DFFE_PN0P_",
    "u_refine.sel2_row$_DFF_P_",
    "u_refine.sel3_below$_DFF_P_",
    "u_regs.score_min[0]$_DFFE_PN0P_",
    "u_regs.score_min[1]$_DFFE_PN0P_",
    "u_regs.score_min[2]$_DFFE_PN0P_",
    "u_regs.score_min[3]$_DFFE_PN0P_",
    "u_regs.score_min[4]$_DFFE_PN0P_",
    "u_regs.score_min[5]$_DFFE_PN0P_",
    "u_regs.score_min[6]$_DFFE_PN0P_",
    "u_regs.score_min[7]$_DFFE_PN0P_",
    "clkbuf_score_min_0",
    "_5061_",
    "u_refine._13383_",
    "u_refine._13384_",
    "u_refine._13458_",
    "u_refine._13459_",
    "u_refine._13500_",
    "u_refine._13501_",
    "u_refine._13541_",
    "u_refine._13542_",
    "u_reg_port._0396_",
    "u_reg_port._0401_",
    "u_reg_port._0405_",
    "u_reg_port._0408_",
    "u_reg_port._0409_",
    "u_reg_port._0410_",
    "u_reg_port._0415_",
    "u_reg_port._0416_",
    "u_reg_port._0417_",
    "u_reg_port._0418_",
    "u_reg_port._0419_",
    "u_reg_port._0420_",
    "u_reg_port._0421_",
    "u_reg_port._0422_",
    "u_reg_port._0423_",
    "u_reg_port._0424_",
    "u_reg_port._0425_",
    "u_reg_port._0426_",
    "u_reg_port._0427_",
    "u_reg_port._0428_",
    "u_reg_port._0429_",
    "u_reg_port._0432_",
    "u_reg_port._0433_",
    "u_reg_port._0435_",
    "u_reg_port._0436_",
    "u_reg_port._0437_",
    "u_reg_port._0438_",
    "u_reg_port._0445_",
    "u_reg_port._0446_",
    "u_reg_port._0447_",
    "u_reg_port._0448_",
    "u_reg_port._0449_",
    "u_reg_port._0450_",
    "u_reg_port._0451_",
    "u_reg_port._0452_",
    "u_reg_port._0453_",
    "u_reg_port._0455_",
    "u_reg_port._0456_",
    "u_reg_port._0457_",
    "u_reg_port._0459_",
    "u_reg_port._0460_",
    "u_reg_port._0461_",
    "u_reg_port._0462_",
    "u_reg_port._0463_",
    "u_reg_port._0464_",
    "u_reg_port._0466_",
    "u_reg_port._0467_",
    "u_reg_port._0468_",
    "u_reg_port._0469_",
]
# End of the exceptions

# Size of the change
# The patch adds 34 registers and 206 gates of their cones, one clock buffer and some 50 repair buffers, and sweeps
# about 60 gates; a net is rerouted where its pins changed.
[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_removed"
max = 70

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 750
