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
reason = "scan flops are swapped in and stitched by clock gate and location after synthesis"

# partition budget: every slice port is registered in the slice and at the spine
[[timing.port]]
name = "*"
input_ns = [-0.01, 0.3]
output_ns = [-0.04, 0.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# negative operands of the accumulator's adder
[[coverage.exclude]]
module = "arn_fp_add"
text = ["end else if (negative_inf) begin", "assign term[k] = negative_1[k] ?", "assign magnitude = total[TOTAL] ?",
        "assign shift_left = total[TOTAL] ?"]
reason = """arn_fp_add is instanced only in arn_slice_acc, where one operand is +0 or a partial (an earlier sum of \
this adder) and the other is an arn_fp_square result. The squarer clears the sign bit of every result (+0, a \
positive number, +inf or the positive quiet NaN), so by induction both operands are non-negative: no operand is \
-inf, no term is negated, and the sum of two non-negative terms never sets the sign bit of the total. No input \
reaches these arms. A partial register holds its power-up value only until the first row overwrites it, and a sum \
formed in a cycle without a valid square is never used. Each text also takes the other arm of its line, \
which every run covers."""
