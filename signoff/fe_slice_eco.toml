include = "signoff/fe_slice.limits.toml"
design = "designs/fe_slice_eco.json"

# A metal-only change of a release (make eco-signoff, with the change in ECO_CHANGE). Its base is the
# release's final layout, rebuilt from this checkout, and the change keeps its cells, fill, pins and outline
# and the layers listed here, which each change sets for itself; release 1.3.1 kept every layer from TopVia1 up.
[frozen]
start = "build/fe_slice/final.def"
keep = ["base_layers", "pins", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only change is made in the metal and via layers with the spare cells of its base"

[files]
synth = "build/eco/fe_slice/synth.v"
def = "build/eco/fe_slice/final.def"
gds = "build/eco/fe_slice/fe_slice.gds"

# the bench's models plant one stuck cell for the memory test's fault run
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.sv"]

# the MEP memory stands only in the top's part of the bench
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_64x64_c2_bm_bist.sv"]

[[mode]]
name = "func"
sdc = ["constraints/fe_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fe_slice_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/fe_slice_mbist.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement"

[[crossing]]
scheme = "other"
from = ["rst_n"]
reason = "the top synchronizes the core reset and retimes it in one flop per slice, so rst_n is released on a clk edge and only asserted asynchronously"

[[crossing]]
scheme = "synchroniser"
from = ["mbist_en"]
reason = "the memory test start is an asynchronous level from the tester and passes the controller's two-flop synchronizer, which the memory test mode leaves free of case analysis"

[[allow]]
what = "unread_input"
names = ["breq_mac[40]"]
reason = "the way word keeps its valid flag in the MAC's group bit, so a match ignores that bit and the bank never reads it from a request"

# Budgets between the levels, as the specification derives them. Hold allows 0.3 ns of clock skew
# between the top's registers and the slice's.
[[timing.port]]
name = ["desc_*"]
input_ns = [-0.3, 3.1]
output_ns = [-0.3, 3.1]

[[timing.port]]
name = ["res_ready"]
input_ns = [-0.3, 1.2]

[[timing.port]]
name = ["vrsp_*"]
input_ns = [-0.3, 2.5]

# every spine output leaves from a register, and the top's first cell is within about 100 um of the pin
[[timing.port]]
name = ["slice_id*", "res_*", "xreq_*", "xrsp_*", "breq_*", "brsp_*", "vreq_*", "ctl_*"]
input_ns = [-0.3, 1.8]
output_ns = [-0.3, 4.4]
load_ff = 30

[[timing.port]]
name = ["rst_n"]
input_ns = [-0.3, 1.8]

# the tester's quarter of the period and the top's wire to the foot of the spine
[[timing.port]]
name = ["scan_in*", "scan_out*", "mbist_*"]
modes = ["shift"]
input_ns = [-0.3, 12.3]
output_ns = [-0.3, 12.5]
load_ff = 30

[[timing.port]]
name = ["scan_in*", "scan_out*", "mbist_*"]
input_ns = [-0.3, 3.9]
output_ns = [-0.3, 4.1]
load_ff = 30

[[timing.port]]
name = ["clk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10
