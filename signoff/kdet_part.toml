include = "signoff/kdet_part.limits.toml"
design = "designs/kdet_part.json"

[files]
synth = "build/flow/part/results/asap7/kdet_part/base/1_2_yosys.v"
odb = "build/flow/part/results/asap7/kdet_part/base/6_final.odb"
gds = "build/flow/part/results/asap7/kdet_part/base/6_final.gds"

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

# memories of the top, which the bench simulates around the partition
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]
