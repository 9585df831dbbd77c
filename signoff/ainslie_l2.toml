# Ainslie-L2 sign-off configuration

include = ["signoff/ainslie_l2.limits.toml", "signoff/bumps.toml", "signoff/macro_power_$macro_power.toml", "signoff/ainslie_l2_faults.toml"]
design = "design.json"
name = "ainslie_l2$variant"

# The timing audit of four modes at 63,000 cells outran the default time-outs
patience = 3

# The synthesized netlist and the final layout after the ECO; a run on another build takes -D synth=PATH and
# -D layout=PATH (without .def)
# Power workload: the all-miss stream in mode func by default; the shift workload is the variant
# -D variant=-shift -D power_mode=shift -D power_run=test=shift_power -D power_from=shift_window_start_ns -D power_to=shift_window_end_ns
# The macro figures come from signoff/macro_power_$macro_power.toml, because power.macro_mw takes no variable:
# accessed by default, or -D macro_power=idle for workloads that leave the macros idle (make handoff-ir)
[vars]
synth = "build/flow/synth/synth.v"
layout = "build/flow/results/asap7/ainslie_l2/base/7_eco"
variant = ""
power_mode = "func"
power_run = "test=workload"
power_from = "miss_window_start_ns"
power_to = "miss_window_end_ns"
macro_power = "accessed"
release_1_1 = "build/release-1.1/build/hold/layout/hold"

[files]
synth = "$synth"
def = "$layout.def"
gds = "$layout.gds"

# The block is implemented again inside the core; chip integration holds release 1.1's ports, pins, pin order and
# outline, which releases 1.2 and 1.3 kept. make release-1.1 rebuilds 1.1's final DEF from its commit and checks its hash.
[frozen]
start = "$release_1_1.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "chip integration has placed release 1.1, whose integration view every later release keeps"

# Margin kept: the worst slack of every mode and corner at most 10 ps below release 1.1's (run 17)
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.046754

[[goal]]
figure = "setup_slack_func_TT_ns"
min = 0.186576

[[goal]]
figure = "setup_slack_func_FF_ns"
min = 0.248305

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.499285

[[goal]]
figure = "setup_slack_shift_TT_ns"
min = 0.555809

[[goal]]
figure = "setup_slack_shift_FF_ns"
min = 0.586476

[[goal]]
figure = "setup_slack_capture_SS_ns"
min = 0.499285

[[goal]]
figure = "setup_slack_capture_TT_ns"
min = 0.555809

[[goal]]
figure = "setup_slack_capture_FF_ns"
min = 0.586476

[[goal]]
figure = "setup_slack_mbist_SS_ns"
min = 0.046754

[[goal]]
figure = "setup_slack_mbist_TT_ns"
min = 0.186576

[[goal]]
figure = "setup_slack_mbist_FF_ns"
min = 0.248305

[[goal]]
figure = "hold_slack_func_SS_ns"
min = 0.040317

[[goal]]
figure = "hold_slack_func_TT_ns"
min = 0.022397

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.008673

[[goal]]
figure = "hold_slack_shift_SS_ns"
min = 0.023979

[[goal]]
figure = "hold_slack_shift_TT_ns"
min = 0.008900

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = -0.000805

[[goal]]
figure = "hold_slack_capture_SS_ns"
min = 0.016435

[[goal]]
figure = "hold_slack_capture_TT_ns"
min = 0.004784

[[goal]]
figure = "hold_slack_capture_FF_ns"
min = -0.002536

[[goal]]
figure = "hold_slack_mbist_SS_ns"
min = 0.040317

[[goal]]
figure = "hold_slack_mbist_TT_ns"
min = 0.022397

[[goal]]
figure = "hold_slack_mbist_FF_ns"
min = 0.008673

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
model = ["rtl/sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/sim/fakeregfile_64x64.sv"]

# A second bench of the same top that reaches inside the design, which the main bench may not: stuck cells in the
# macro models for MBIST, and a watch on the wrapper's boundary shift stages under WS_BYPASS and WS_MBIST, on which
# the constraints' bound into those stages rests. It counts for coverage and mutants, but not at a release.
[[extra_bench]]
top = "ainslie_l2_tb"
files = ["tb/l2_fault_pkg.sv", "model/l2_ref_model.sv", "tb/l2_xbar_driver.sv", "tb/l2_partition_agent.sv", "tb/l2_memory_agent.sv", "tb/l2_ahb_master.sv", "tb/l2_tester.sv", "tb/ainslie_l2_tb.sv", "tb/l2_macro_fault.sv", "tb/l2_boundary_watch.sv", "tb/l2_inside_binds.sv"]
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
