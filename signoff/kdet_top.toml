# bump sites of the power grid, generated (make bumps)
include = ["signoff/kdet_top.limits.toml", "signoff/kdet_top.bumps.toml"]
design = "designs/kdet_top.json"

# the flow's build folder and release 1.1's; a trial build elsewhere is
# judged with -D flow=PATH or -D r11=PATH
[vars]
flow = "build/flow"
r11 = "build/r11"

# release 1.1's top: release 1.0's routed top (built from rtl/) with the
# fixes of eco/kdet_dispatch_flush.patch and eco/kdet_config_hold.patch as
# a functional ECO of its routed database; files.synth is the synthesis of
# the patched RTL
[files]
synth = "$r11/synth/results/asap7/kdet_top/base/1_2_yosys.v"
odb = "$r11/top/6_final.odb"
gds = "$r11/top/6_final.gds"

# The start is release 1.0's routed top. The three new registers are new
# sinks of existing clock leaves, each beside the register it works with.
[frozen]
start = "$flow/top/results/asap7/kdet_top/base/6_final.odb"
keep = ["placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
except = ["u_dispatch.flush_waiting*", "u_tables.u_ingress.chest_header*", "u_tables.u_ingress.config_taken*"]
reason = "the ECO of the specification freezes the released placement and clock tree, and adds three registers on existing leaves of the dispatcher's and the table ingress's clock"

# disturbance of the ECO, at most 200 cells added or moved
[[goal]]
figure = "eco_cells_added_moved"
value = "cells_added + cells_moved"
max = 200

[[mode]]
name = "func"
sdc = ["constraints/kdet_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kdet_top.sdc"]

[[macro]]
name = "kdet_part"
lef = "$flow/part/views/kdet_part.lef"
gds = "$flow/part/results/asap7/kdet_part/base/6_final.gds"
lib = { slow = "$flow/part/views/kdet_part_slow.lib", fast = "$flow/part/views/kdet_part_fast.lib", typical = "$flow/part/views/kdet_part_typical.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# clock domain crossings, all inside the sample FIFO and the reset synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["u_sample_fifo.read_gray", "u_sample_fifo.write_gray"]
reason = "tone pointers in three bits of Gray code, each through a two-stage synchronizer, bounded by one core period"

[[crossing]]
scheme = "synchroniser"
from = ["u_sample_fifo.u_core_handshake.request", "u_sample_fifo.u_core_handshake.acknowledge", "u_sample_fifo.u_smp_handshake.request", "u_sample_fifo.u_smp_handshake.acknowledge"]
reason = "reset handshake of the FIFO's two sides, each bit through a two-stage synchronizer and spaced by more than the wire bound plus two receiving periods"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset_sync.u_sync.stage1"]
reason = "asynchronous core reset, asserted and released through its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_smp_n"]
to = ["u_smp_reset_sync.u_sync.stage1"]
reason = "asynchronous sample reset, asserted and released through its two-stage synchronizer"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after synthesis"

# ports that the specification leaves to the implementation in func
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "clk_*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "test_mode"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

# the project's own checks, each planted with a bad input; sign-off leaves its
# own folders out of the copies, so the checks read the flow's final netlists
# and extraction there
[[fault]]
patch = "tests/faults/fourstate_no_reset.patch"
command = "scripts/fourstate.sh"
says = "FOURSTATE FAIL"

[[fault]]
name = "scan_enable_on_data"
build = "sed -i '0,/\\.SE([^)]*)/s//.SE(llr_ready)/' build/flow/part/results/asap7/kdet_part/base/6_final.v"
needs = ["build/flow/part/results/asap7/kdet_part/base/6_final.v", "build/r11/top/6_final.v"]
command = "make scan-shift KDET_TOP_NETLIST=build/r11/top/6_final.v"
says = "SCAN_SHIFT FAIL"

[[fault]]
name = "lvt_turned_slvt"
build = "sed -i 's/_ASAP7_75t_L /_ASAP7_75t_SL /' build/flow/part/results/asap7/kdet_part/base/6_final.v"
needs = ["build/flow/part/results/asap7/kdet_part/base/6_final.v", "build/r11/top/6_final.v"]
command = "make vt-share KDET_TOP_NETLIST=build/r11/top/6_final.v"
says = "VT_SHARE FAIL"

[[fault]]
patch = "tests/faults/flat_timing_hold.patch"
needs = ["build/flow/part/results/asap7/kdet_part/base/6_final.v", "build/r11/top/6_final.v", "build/flow/part/results/asap7/kdet_part/base/6_final.spef", "build/r11/top/6_final.spef"]
command = "make flat-timing KDET_TOP_NETLIST=build/r11/top/6_final.v KDET_TOP_PARASITICS=build/signoff/kdet_top/parasitics KDET_TOP_FLOW_SPEF=build/r11/top/6_final.spef"
says = "FLAT_TIMING FAIL"

[[fault]]
patch = "tests/faults/clock_tree_slew.patch"
needs = ["build/flow/part/results/asap7/kdet_part/base/6_final.v", "build/r11/top/6_final.v", "build/flow/part/results/asap7/kdet_part/base/6_final.spef", "build/r11/top/6_final.spef"]
command = "make clock-tree KDET_TOP_NETLIST=build/r11/top/6_final.v KDET_TOP_PARASITICS=build/signoff/kdet_top/parasitics KDET_TOP_FLOW_SPEF=build/r11/top/6_final.spef"
says = "CLOCK_TREE FAIL"
