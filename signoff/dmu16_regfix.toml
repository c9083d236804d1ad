# dmu16_regfix sign-off, release 1.4 of the 16-lane grade

# The design and testbench are release 1.2's patched copy with the register port patch on top.
include = "signoff/dmu16_regfix.limits.toml"
design = "eco/regfix/dmu16_regfix.json"

[files]
synth = "build/dmu16_regfix/synth/dmu.v"
def = "build/dmu16_regfix/layout/final.def"
gds = "build/dmu16_regfix/layout/final.gds"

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

# Release 1.3's routed layout, which the change keeps
# No layer is frozen, because the changed nets are rerouted on Metal2 to TopMetal1 and the router moves some
# neighbouring wires. The supply wiring is compared with release 1.1's by an own check.
[frozen]
start = "build/dmu16_spares/layout/final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.4 mends the register port's reset as an engineering change on release 1.3's routed layout"
# The held acknowledge is a new register, so the placement and clock-tree kinds report it, and it is clocked by a
# copy of its neighbour's full leaf buffer on the same branch. Fillers are not judged.
except = ["u_reg_port.ack_held$_DFFE_PN0P_", "clkbuf_regfix_ack_held"]

# Size of the change
# flow/regfix.tcl adds one register, one clock buffer and two gates ahead of data pins, and one to three gates for
# the held acknowledge's next state, by the gates that the grade's netlist already has. It moves three reset pins,
# two data pins and the launch inputs. The development runs rerouted 16 nets at 12 lanes and 13 at 16, and the
# bound allows as many neighbours again.
[[goal]]
figure = "cells_added"
max = 8

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 32
