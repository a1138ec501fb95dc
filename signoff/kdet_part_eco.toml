include = "signoff/kdet_part.limits.toml"
design = "designs/kdet_part_eco.json"

# the flow's build folder and the ECO's; a trial build elsewhere is judged
# with -D flow=PATH or -D eco=PATH
[vars]
flow = "build/flow"
eco = "build/eco"

[files]
synth = "$eco/synth/part/results/asap7/kdet_part/base/1_2_yosys.v"
odb = "$eco/part/6_final.odb"
gds = "$eco/part/6_final.gds"

# The ECO revision is the base layout with the half step added in place. The
# patch adds no register, and the new gates go on sites freed of fill cells
# while every base cell stays locked. The check does not count fill cells,
# so none is listed as an exception (with FILLER_* listed, ECO 02 failed on
# an exception that matched no change).
[frozen]
start = "$flow/part/results/asap7/kdet_part/base/6_final.odb"
keep = ["placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "the ECO of the specification freezes the base placement and clock tree, and the top places this partition's abstract unchanged"

# disturbance of the ECO, at most 200 cells added or moved
[[goal]]
figure = "eco_cells_added_moved"
value = "cells_added + cells_moved"
max = 200

[[mode]]
name = "func"
sdc = ["constraints/kdet_part.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kdet_part.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after synthesis"

# The partition takes its reset synchronously from the top's reset tree,
# whose test-mode bypass is at the top, so test_mode has no load inside.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test control kept on every partition for a uniform pin list; its only use, the reset bypass, is in the top's reset synchronizers"

# memories of the top, which the bench simulates around the partition
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# partition budgets: every pin is registered on both sides, so the wire
# between the two registers is shared half and half with the top
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# the partition alone at its pins, for the cycle counts of its tone timeline
[[extra_bench]]
top = "kdet_part_tb"
files = ["tb/kdet_part_tb.sv"]
plusargs = ["+test=timeline +seed=1", "+test=timeline +seed=2"]
