include = "signoff/maduraite_fe.limits.toml"
design = "designs/maduraite_fe.json"
patience = 3

[files]
synth = "build/maduraite_fe/synth.v"
def = "build/maduraite_fe/final.def"
gds = "build/maduraite_fe/maduraite_fe.gds"

# the bench's models plant one stuck cell for the memory test's fault run
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_64x64_c2_bm_bist.sv"]

[[macro]]
name = "fe_slice"
lef = "build/fe_slice/fe_slice.lef"
gds = "build/fe_slice/fe_slice.gds"
lib = { slow = "build/fe_slice/fe_slice_slow.lib", typical = "build/fe_slice/fe_slice_typ.lib", fast = "build/fe_slice/fe_slice_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/maduraite_fe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/maduraite_fe_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/maduraite_fe_mbist.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement, in the slices and at the top"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func", "mbist"]
reason = "both resets are asserted asynchronously and released through a two-flop synchronizer in their own domain"

# In shift the test_mode bypass takes the reset pins past the synchronizers, and the tester holds them released.
[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers and the slices' retiming flops while the chains shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_apb.request", "u_control.u_regs.acknowledge", "u_control.u_regs.core_busy", "u_core_reset.stage2"]
reason = "the four-phase request and acknowledge of every register access, the core's busy flag and the core reset state for the sticky status bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_loss_event.request", "u_control.u_loss_event.seen", "u_control.u_restore_event.request", "u_control.u_restore_event.seen", "u_control.u_core_reset_event.request", "u_control.u_core_reset_event.seen"]
reason = "loss, restore and core-reset events cross to the interrupt status by their own four-phase handshake"

[[crossing]]
scheme = "synchroniser"
from = ["mbist_en"]
to = ["u_mbist.u_enable_sync.stage1"]
reason = "the memory test start is asynchronous and passes a two-flop synchronizer in the top's controller"

[[crossing]]
scheme = "other"
from = ["mbist_en"]
to = ["u_slice0.mbist_en", "u_slice1.mbist_en", "u_slice2.mbist_en", "u_slice3.mbist_en"]
reason = "each slice's controller synchronizes the memory test start behind its pin, which the slice's own sign-off verifies"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_apb.request_address", "u_control.u_apb.request_write", "u_control.u_apb.request_wdata", "u_control.u_regs.response_rdata", "u_control.u_regs.response_error"]
reason = "the request's address, direction and write data are held while the request is high, and the answer's read data and refusal are loaded before the acknowledge rises and held, through a core reset too, until the next request, which starts only after pclk has seen the acknowledge fall"

# a joining flush that loses its ports must leave a stale entry that the bench finds
[[fault]]
patch = "tests/faults/flush_join_drops_ports.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/crc_polynomial.patch"
fails = "bench"

# a VLAN write that fills every record of its word must show in the records read back and in the traffic
[[fault]]
patch = "tests/faults/vlan_write_fills_word.patch"
fails = "bench"

# a request that loses a cycle on its way to a bank of its own half, or across a link, must move the latency
[[fault]]
patch = "tests/faults/near_request_waits_a_cycle.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/far_request_waits_a_cycle.patch"
fails = "bench"

# a link credit short of its inbound queue's two entries must move the rate of a source alone
[[fault]]
patch = "tests/faults/link_credit_one.patch"
fails = "bench"

# a link credit beyond the two entries overflows an inbound queue, which the four-state runs name
[[fault]]
name = "link_credit_three"
patch = "tests/faults/link_credit_three.patch"
command = "make bench-four-state"
says = "entries held in a queue of 2"

# the ready back to the parsers has the descriptors' budget
[[timing.port]]
name = ["desc0_ready", "desc1_ready", "desc2_ready", "desc3_ready"]
output_ns = [0.0, 2.6]

# shift keeps the functional budgets of the interfaces
[[timing.port]]
name = ["desc0_*", "desc1_*", "desc2_*", "desc3_*"]
modes = ["shift"]
input_ns = [0.0, 2.6]
output_ns = [0.0, 2.6]

[[timing.port]]
name = ["res0_*", "res1_*", "res2_*", "res3_*"]
modes = ["shift"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]

[[timing.port]]
name = ["oam_*"]
modes = ["shift"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

[[timing.port]]
name = ["apb_*"]
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# the tester takes a quarter of the period of the chain's clock
[[timing.port]]
name = ["scan_in*", "scan_out*", "mbist_*"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# both resets are bounded by their set_max_delay
[[timing.port]]
name = ["rst_n", "presetn"]
input_ns = [0.0, 0.0]

[[timing.port]]
name = ["clk", "pclk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

# The kit's extra rules take about 24 minutes over the top's die. The release bars leave them out of a
# design of over 10,000 cells, so the whole run without those bars checks them (record r31).
[decks]
extra_rules = true
