include = "signoff/diorite_mld.limits.toml"
design = "design.json"

[vars]
build = "build/flow"

[files]
synth = "$build/synth/diorite_mld.v"
def = "$build/final/diorite_mld.def"
gds = "$build/final/diorite_mld.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# MODES
# One SDC serves every mode. It reads SIGNOFF_MODE for the periods and the case analysis of test_mode and scan_en.
[[mode]]
name = "func"
sdc = ["constraints/diorite_mld.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/diorite_mld.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/diorite_mld.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/diorite_mld.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the DLLx1 lockup latch where a scan chain passes from reg_clk to core_clk flops"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "registers are word-addressed, and no register has a field in these write-data bits"

# POWER
# Feed points are the M9 straps under each 16 um bump landing of the 50 um checkerboard, written by the flow.
[power]
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"
sources.VDD = [["M9", 231.160, 25.000], ["M9", 231.160, 125.000], ["M9", 223.160, 25.000], ["M9", 223.160, 125.000], ["M9", 175.160, 75.000], ["M9", 175.160, 175.000], ["M9", 167.160, 75.000], ["M9", 167.160, 175.000], ["M9", 127.160, 25.000], ["M9", 127.160, 125.000], ["M9", 119.160, 25.000], ["M9", 119.160, 125.000], ["M9", 79.160, 75.000], ["M9", 79.160, 175.000], ["M9", 71.160, 75.000], ["M9", 71.160, 175.000], ["M9", 31.160, 25.000], ["M9", 31.160, 125.000], ["M9", 23.160, 25.000], ["M9", 23.160, 125.000]]
sources.VSS = [["M9", 227.160, 75.000], ["M9", 227.160, 175.000], ["M9", 219.160, 75.000], ["M9", 219.160, 175.000], ["M9", 179.160, 25.000], ["M9", 179.160, 125.000], ["M9", 171.160, 25.000], ["M9", 171.160, 125.000], ["M9", 131.160, 75.000], ["M9", 131.160, 175.000], ["M9", 123.160, 75.000], ["M9", 123.160, 175.000], ["M9", 75.160, 25.000], ["M9", 75.160, 125.000], ["M9", 67.160, 25.000], ["M9", 67.160, 125.000], ["M9", 27.160, 75.000], ["M9", 27.160, 175.000], ["M9", 19.160, 75.000], ["M9", 19.160, 175.000]]
