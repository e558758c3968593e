include = "signoff/arn_slice.limits.toml"
design = "designs/arn_slice.json"

[files]
synth = "build/arn_slice/1_synth.v"
odb = "build/arn_slice/6_final.odb"
gds = "build/arn_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/arn_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/arn_slice_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after synthesis"
