include = "signoff/diorite_mld.limits.toml"
design = "build/eco1/src/design.json"

# Release 1.4 is a functional ECO on release 1.3's final layout. Its design, RTL and benches are the patched copies
# that make eco-source writes into the ECO's build folder, and files.synth is the netlist of the patched RTL.
[vars]
build = "build/eco1"

[files]
synth = "$build/synth/diorite_mld.v"
def = "$build/final/diorite_mld.def"
gds = "$build/final/diorite_mld.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# BENCHES
# The faulty-macro bench binds a stuck read bit into one SRAM model, so it cannot run on the flat netlist.
[[extra_bench]]
top = "diorite_mld_bist_fault_tb"
files = ["tb/diorite_mld_bist_fault_tb.sv"]
plusargs = ["+macro=metric_qpsk_bank0 +session=2", "+macro=tone_bank1 +session=1", "+macro=metric_64qam_bank1 +session=0"]

# The main bench already has the twelve runs that a bench may have, so the rate runs stand in a bench of their own.
[[extra_bench]]
top = "diorite_mld_rates_tb"
files = ["build/eco1/src/tb/diorite_mld_rates_tb.sv"]
plusargs = ["+test=fixed_qpsk", "+test=fixed_16qam", "+test=fixed_64qam", "+test=couple_fixed144", "+test=couple_fixed100", "+test=couple_auto144", "+test=couple_auto100", "+test=llr_hold", "+test=strong"]

# The order of the LLR bytes against the 64QAM labels of TS 36.211, typed into the bench, for every serving point
# without noise or interferer.
[[extra_bench]]
top = "diorite_mld_order_tb"
files = ["tb/diorite_mld_order_tb.sv"]
plusargs = ["+case=order"]

# A pair offered at each core_clk offset around a BIST request's decision: refused with the pair output whole, or
# accepted with nothing of it transferred.
[[extra_bench]]
top = "diorite_mld_bist_accept_tb"
files = ["tb/diorite_mld_bist_accept_tb.sv"]
plusargs = ["+seed=1"]

# Register resets that fall at each reg_clk cycle of an ID read, early and late in the cycle: reg_ack and reg_rdata
# must be 0 at the third edge and after it.
[[extra_bench]]
top = "diorite_mld_reg_reset_tb"
files = ["tb/diorite_mld_reg_reset_tb.sv"]
plusargs = ["+seed=1"]

# The RTL has no scan chains, so the test-register bench reads each SRAM wrapper's test register and macro pins by
# name, which the flat netlist does not keep.
[[extra_bench]]
top = "diorite_mld_test_register_tb"
files = ["build/eco1/src/tb/diorite_mld_test_register_tb.sv"]
plusargs = ["+case=classes +seed=1", "+case=short_pairs +seed=2"]

# MUTANTS
# The test-register bench reads each wrapper's register and macro pins by name, which the flattened mutant build
# does not have. The wrappers are therefore simulated as written; their test logic is held by the wrapper bench
# against seven spoiled copies (make test-register-cases).
[[mutants.keep]]
module = "mld_sram_256x128"
reason = "the test-register bench reads its test register and macro pins by name; its logic is checked by the wrapper bench and make test-register-cases"

[[mutants.keep]]
module = "mld_sram_256x64"
reason = "the test-register bench reads its test register and macro pins by name; its logic is checked by the wrapper bench and make test-register-cases"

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

# CROSSINGS
# In test mode (shift and capture) the reset synchronizers pass their pins, so the tester drives the core and
# register resets directly. With scan_en free in shift, the functional D paths from the reset pins are timed there
# as well. trst_n is held low in both modes by case analysis, since it selects the SRAM test registers.
[[crossing]]
scheme = "other"
modes = ["capture", "shift"]
from = ["core_rst_n", "reg_rst_n"]
reason = "test_mode bypasses the reset synchronizers, so the tester holds each reset static through every shift and through each capture cycle"

[[crossing]]
scheme = "reset"
modes = ["func", "bist"]
from = ["core_rst_n"]
to = ["u_core_reset.stage1"]
reason = "the core reset pin is synchronized into core_clk with synchronous release"

[[crossing]]
scheme = "reset"
modes = ["func", "bist"]
from = ["reg_rst_n"]
to = ["u_reg_reset.stage1", "u_reg_reset_core.stage1"]
reason = "the register reset pin is synchronized into reg_clk, and into core_clk for the access engine"

[[crossing]]
scheme = "reset"
modes = ["func", "bist"]
from = ["trst_n"]
to = ["u_trst_core.stage1"]
reason = "trst_n is synchronized into core_clk to refuse BIST requests while the TAP is in reset"

[[crossing]]
scheme = "other"
from = ["trst_n"]
to = ["u_tap.instruction", "u_tap.mbist_request_toggle", "u_tap.mbist_session", "u_tap.shift_ir", "u_tap.state", "u_tap.tdo"]
reason = "IEEE 1149.1 resets the TAP asynchronously through TRST without TCK; the host releases trst_n with tck stopped or tms high, so the release meets no active edge"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_port.request", "u_regs.u_core.complete", "u_tap.mbist_request_toggle", "u_mbist.done", "u_mbist.mismatch", "u_mbist.pass", "u_mbist.refused", "u_mbist.running", "u_mbist.status_session"]
reason = "register request and completion flags, the BIST request toggle, and the BIST status, which changes only at the start and the end of a session and is taken by the TAP when two samples agree"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_port.request_write", "u_regs.u_port.request_word", "u_regs.u_port.request_wdata"]
to = ["u_regs.u_core.write", "u_regs.u_core.word", "u_regs.u_core.wdata"]
reason = "held in reg_clk flops while the request flag is high, and taken in core_clk only when the synchronized request starts an access"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_core.complete_rdata"]
to = ["u_regs.u_port.rdata_q"]
reason = "held in core_clk flops while the completion flag is high and through a register reset, and loaded in reg_clk only after the synchronized completion is seen"

[[crossing]]
scheme = "qualified"
from = ["u_tap.mbist_session"]
to = ["u_mbist.session_taken"]
reason = "held in tck flops from before the request toggle flips, and taken in core_clk after the synchronized toggle"

# POWER
# Feed points are the M9 straps under each 16 um bump landing of the 50 um checkerboard, each at its via stack to
# the nearest M8 strap of its net, 2.5 um from the bump centre; the flow writes them.
[power]
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"
sources.VDD = [["M9", 31.160, 22.500], ["M9", 23.160, 22.500], ["M9", 31.160, 122.500], ["M9", 23.160, 122.500], ["M9", 79.160, 72.500], ["M9", 71.160, 72.500], ["M9", 79.160, 172.500], ["M9", 71.160, 172.500], ["M9", 127.160, 22.500], ["M9", 119.160, 22.500], ["M9", 127.160, 122.500], ["M9", 119.160, 122.500], ["M9", 175.160, 72.500], ["M9", 167.160, 72.500], ["M9", 175.160, 172.500], ["M9", 167.160, 172.500], ["M9", 231.160, 22.500], ["M9", 223.160, 22.500], ["M9", 231.160, 122.500], ["M9", 223.160, 122.500]]
sources.VSS = [["M9", 27.160, 77.500], ["M9", 19.160, 77.500], ["M9", 27.160, 177.500], ["M9", 19.160, 177.500], ["M9", 75.160, 27.500], ["M9", 67.160, 27.500], ["M9", 75.160, 127.500], ["M9", 67.160, 127.500], ["M9", 131.160, 77.500], ["M9", 123.160, 77.500], ["M9", 131.160, 177.500], ["M9", 123.160, 177.500], ["M9", 179.160, 27.500], ["M9", 171.160, 27.500], ["M9", 179.160, 127.500], ["M9", 171.160, 127.500], ["M9", 227.160, 77.500], ["M9", 219.160, 77.500], ["M9", 227.160, 177.500], ["M9", 219.160, 177.500]]

# FROZEN
[frozen]
start = "build/flow/final/diorite_mld.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "V8", "M9"]
# The removed cells are the ECO record's dead gates (build/eco1/eco/netlist.txt), which drove only the old raw
# differences and the old IDCODE bits 28 and 29 (70 cells). The spare flip-flops are sinks with a tied clock that joins no tree.
except = [
    "u_combiner._4372_",
    "u_combiner._4373_",
    "u_combiner._4374_",
    "u_combiner._4375_",
    "u_combiner._4376_",
    "u_combiner._4377_",
    "u_combiner._4378_",
    "u_combiner._4379_",
    "u_combiner._4380_",
    "u_combiner._4381_",
    "u_combiner._4382_",
    "u_combiner._4383_",
    "u_combiner._4384_",
    "u_combiner._4451_",
    "u_combiner._4452_",
    "u_combiner._4453_",
    "u_combiner._4454_",
    "u_combiner._4455_",
    "u_combiner._4456_",
    "u_combiner._4457_",
    "u_combiner._4458_",
    "u_combiner._4459_",
    "u_combiner._4460_",
    "u_combiner._4461_",
    "u_combiner._4462_",
    "u_combiner._4463_",
    "u_combiner._4464_",
    "u_combiner._4465_",
    "u_combiner._4466_",
    "u_combiner._4467_",
    "u_combiner._4468_",
    "u_combiner._4469_",
    "u_combiner._4470_",
    "u_combiner._4610_",
    "u_combiner._4611_",
    "u_combiner._4612_",
    "u_combiner._4613_",
    "u_combiner._4712_",
    "u_combiner._4713_",
    "u_combiner._4714_",
    "u_combiner._4715_",
    "u_combiner._4716_",
    "u_combiner._4717_",
    "u_combiner._4718_",
    "u_combiner._4719_",
    "u_combiner._4720_",
    "u_combiner._4874_",
    "u_combiner._4875_",
    "u_combiner._4876_",
    "u_combiner._4877_",
    "u_combiner._4878_",
    "u_combiner._4879_",
    "u_combiner._4880_",
    "u_combiner._4881_",
    "u_combiner._4882_",
    "u_combiner._4883_",
    "u_combiner._4884_",
    "u_combiner._4885_",
    "u_combiner._5618_",
    "u_combiner._5619_",
    "u_combiner._5620_",
    "u_combiner._5621_",
    "u_combiner._5622_",
    "u_combiner._5623_",
    "u_combiner._6212_",
    "u_combiner._6213_",
    "u_tap._359_",
    "u_tap._426_",
    "u_tap._427_",
    "u_tap._440_",
    "spare_*_ff_*",
]
reason = "the ECO removes gates that drive nothing once the raw differences and the IDCODE capture are patched, and adds spare flip-flops whose clock and data are tied low"

# RELEASE 1.2 SIZE
# The locked limits keep the release 1.0 bounds; these hold release 1.2 at its own synthesized size and outline
# (core 248.238 x 186.300 um, die 252.558 x 190.620 um), as the sign-off counts them.
[[goal]]
figure = "synth_cells"
max = 77368

[[goal]]
figure = "die_area_um2"
max = 48142.7

# ECO
# At most 200 cells for the change and about 1% of the 89,000 logic cells as spares; no start cell moves, and the
# rerouted nets are those of the new, removed and reconnected pins and the spares' tie nets, with the router's
# neighbours.
[[goal]]
figure = "cells_added"
max = 1100

[[goal]]
figure = "cells_removed"
max = 100

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 500
