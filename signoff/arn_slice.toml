include = "signoff/arn_slice.limits.toml"
design = "designs/arn_slice.json"

[files]
synth = "build/arn_slice/1_synth.v"
odb = "build/arn_slice/6_final.odb"
gds = "build/arn_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/arn_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/arn_slice.shift.sdc"]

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

# partition budget: every slice port is registered in the slice and at the spine
[[timing.port]]
name = "*"
input_ns = [-0.01, 0.3]
output_ns = [-0.04, 0.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
