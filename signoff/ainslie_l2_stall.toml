# Ainslie-L2 sign-off configuration of the hold-stall ECO (release 1.3)

include = ["signoff/ainslie_l2.limits.toml", "signoff/bumps.toml", "signoff/macro_power_$macro_power.toml", "signoff/ainslie_l2_stall_faults.toml"]
design = "$stall_src/design.json"
name = "ainslie_l2_stall$variant"

# The timing audit of four modes at 63,000 cells outran the default time-outs
patience = 3

# The patched copy of release 1.2's RTL, bench and model (make stall-sources), its synthesized netlist, which serves
# as the equivalence reference only (make stall-synth), and the layout of the metal-only ECO stage on release 1.2's
# final database (make stall-eco). Variables as in signoff/ainslie_l2.toml.
[vars]
stall_src = "build/stall/src"
synth = "build/stall/synth/synth.v"
layout = "build/stall/layout/ainslie_l2"
start = "build/flow/results/asap7/ainslie_l2/base/7_eco"
variant = ""
power_mode = "func"
power_run = "test=workload"
power_from = "miss_window_start_ns"
power_to = "miss_window_end_ns"
macro_power = "accessed"

[files]
synth = "$synth"
def = "$layout.def"
gds = "$layout.gds"

# A metal-only revision: every cell of release 1.2 keeps its master and place, fill included, and the clock tree,
# the integration view and the power-only layers stay as they are
[frozen]
start = "$start.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
reason = "release 1.3 is a metal-only ECO on release 1.2's final database, whose base layers and integration view chip integration holds"

# Targets of the ECO: the worst setup and hold slack of every mode and corner at most 3 ps below release 1.2's
# (run 19; the same figures from its final DEF in run 21)

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.060219

[[goal]]
figure = "setup_slack_func_TT_ns"
min = 0.189534

[[goal]]
figure = "setup_slack_func_FF_ns"
min = 0.256295

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.512500

[[goal]]
figure = "setup_slack_shift_TT_ns"
min = 0.564874

[[goal]]
figure = "setup_slack_shift_FF_ns"
min = 0.593345

[[goal]]
figure = "setup_slack_capture_SS_ns"
min = 0.512501

[[goal]]
figure = "setup_slack_capture_TT_ns"
min = 0.564874

[[goal]]
figure = "setup_slack_capture_FF_ns"
min = 0.593346

[[goal]]
figure = "setup_slack_mbist_SS_ns"
min = 0.060219

[[goal]]
figure = "setup_slack_mbist_TT_ns"
min = 0.189534

[[goal]]
figure = "setup_slack_mbist_FF_ns"
min = 0.256295

[[goal]]
figure = "hold_slack_func_SS_ns"
min = 0.042020

[[goal]]
figure = "hold_slack_func_TT_ns"
min = 0.026527

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.014526

[[goal]]
figure = "hold_slack_shift_SS_ns"
min = 0.031190

[[goal]]
figure = "hold_slack_shift_TT_ns"
min = 0.015429

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.001828

[[goal]]
figure = "hold_slack_capture_SS_ns"
min = 0.024342

[[goal]]
figure = "hold_slack_capture_TT_ns"
min = 0.015339

[[goal]]
figure = "hold_slack_capture_FF_ns"
min = 0.000504

[[goal]]
figure = "hold_slack_mbist_SS_ns"
min = 0.042020

[[goal]]
figure = "hold_slack_mbist_TT_ns"
min = 0.026527

[[goal]]
figure = "hold_slack_mbist_FF_ns"
min = 0.014526

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# Macros: the project's own models, since the kit's are wrong or have other ports
[[macro]]
name = "fakeram_256x128"
model = ["$stall_src/rtl/sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["$stall_src/rtl/sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["$stall_src/rtl/sim/fakeregfile_64x64.sv"]

# A second bench of the same top that reaches inside the design, which the main bench may not: stuck cells in the
# macro models for MBIST, and a watch on the wrapper's boundary shift stages under WS_BYPASS and WS_MBIST, on which
# the constraints' bound into those stages rests. It counts for coverage and mutants, but not at a release.
[[extra_bench]]
top = "ainslie_l2_tb"
files = ["$stall_src/tb/l2_fault_pkg.sv", "$stall_src/model/l2_ref_model.sv", "$stall_src/tb/l2_xbar_driver.sv", "$stall_src/tb/l2_partition_agent.sv", "$stall_src/tb/l2_memory_agent.sv", "$stall_src/tb/l2_ahb_master.sv", "$stall_src/tb/l2_tester.sv", "$stall_src/tb/ainslie_l2_tb.sv", "$stall_src/tb/l2_macro_fault.sv", "$stall_src/tb/l2_boundary_watch.sv", "$stall_src/tb/l2_inside_binds.sv"]
plusargs = ["+test=mbist_faults", "+test=wrapper", "+test=mbist"]
timescale = "1ns/1ps"

# Scan is stitched by the flow after synthesis
[[inserted]]
hold = { test_se = 0, test_mode = 0 }
ports = ["test_si*", "test_so*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Power and IR drop. Every macro is read or written in every cycle of the all-miss window, so each counts
# its full figure, which the included macro power file gives. The bump feeds are generated into signoff/bumps.toml.
[power]
mode = "$power_mode"
workload = "$power_run"
from_ns = "$power_from"
to_ns = "$power_to"

# Resets: asserted asynchronously, released through a two-stage reset synchronizer in each domain
# The wrapper's instruction update stage and MBIST start bit clear without test_clk
[[crossing]]
scheme = "other"
from = ["test_rst_n"]
to = ["u_wrapper.wir_update*", "u_wrapper.mbist_select_stage*", "u_wrapper.mbist_start_stage*"]
reason = "cleared directly by test_rst_n, so that a slice whose tester is absent and whose test_clk is stopped starts in WS_BYPASS (second review, case S2); the clear is asynchronous by design, and these flops are not scanned"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n", "test_rst_n"]
modes = ["func", "mbist"]
reason = "each reset is released through a two-stage reset synchronizer in every domain that it clears"

# Resets in the scan modes, where the group clocks are the test clock
[[crossing]]
scheme = "other"
from = ["core_rst_n", "fabric_rst_n", "test_rst_n"]
modes = ["shift", "capture"]
reason = "the tester releases each reset through its two-stage synchronizer on the test clock before the first shift and holds it through shift and capture"

# Register handshake: request into the core clock, acknowledge back into the fabric clock
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.bus_req"]
reason = "handshake request from the AHB slave, synchronized into the core clock by u_registers.u_req_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.bus_ack"]
reason = "handshake acknowledge from the register file, synchronized into the fabric clock by u_ahb.u_ack_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.bus_word*", "u_ahb.bus_write*", "u_ahb.bus_wdata*"]
reason = "address, direction and write data are held while the request is high, and the core takes them only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_registers.bus_rdata*", "u_registers.bus_error*"]
reason = "read data and error are held while the acknowledge is high, and the fabric takes them only behind the synchronized acknowledge"

# MBIST: start from the wrapper into the core clock, done and fail back into the test clock. The select, which
# u_mbist.u_control_sync turns into bist_active, is held by each mode's instruction and crosses in no mode.
[[crossing]]
scheme = "synchroniser"
from = ["u_wrapper.mbist_start_stage"]
reason = "MBIST start from the wrapper's data register, synchronized into the core clock by u_mbist.u_control_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.u_*_march.done", "u_core.*.u_sram.bist_fail"]
reason = "MBIST done and fail flags, each held once set until the next start, synchronized into the test clock by u_wrapper.u_result_sync"

# Boundary cells and scan outputs in the mission modes
[[crossing]]
scheme = "other"
from = ["ahb_haddr", "ahb_hready", "ahb_hsel", "ahb_hsize", "ahb_htrans", "ahb_hwdata", "ahb_hwrite", "dp_cmd_credit", "mem_fill_data", "mem_fill_valid", "mem_req_credit", "xbar_req_data", "xbar_req_valid", "u_ahb.hrdata", "u_ahb.hreadyout", "u_ahb.hresp", "u_core.u_egress.dp_cmd_data", "u_core.u_egress.dp_cmd_valid", "u_core.u_egress.mem_fill_credit", "u_core.u_egress.mem_req_data", "u_core.u_egress.mem_req_valid", "u_core.u_ingress.ready"]
to = ["u_wrapper.u_boundary_in.shift_stage", "u_wrapper.u_boundary_out.shift_stage"]
modes = ["func", "mbist"]
reason = "the boundary shift stages take their pins and output registers on the test clock only when the tester captures in a wrapper instruction; in WS_BYPASS and WS_MBIST nothing reads them but the wrapper's serial output"

[[crossing]]
scheme = "static"
from = ["u_wrapper.u_boundary_in.update_stage", "u_wrapper.u_boundary_out.update_stage"]
modes = ["func", "mbist"]
reason = "the update stages change only on a wrapper update, with the mission clocks stopped, and in WS_BYPASS and WS_MBIST the boundary muxes pass the pins"

[[crossing]]
scheme = "other"
from = ["u_*"]
to = ["test_so"]
modes = ["func", "mbist"]
reason = "each scan output shows the last register of its chain, which the tester samples only in shift"
