include = ["signoff/leoben_arn.limits.toml", "signoff/leoben_arn.power.toml"]
design = "designs/leoben_arn.json"
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/leoben_arn/1_synth.v"
odb = "build/leoben_arn/6_final.odb"
gds = "build/leoben_arn/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/leoben_arn.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/leoben_arn.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "arn_slice"
lef = "build/arn_slice/views/arn_slice.lef"
gds = "build/arn_slice/6_final.gds"
lib = { slow = "build/arn_slice/views/arn_slice_slow.lib", typical = "build/arn_slice/views/arn_slice_typical.lib", fast = "build/arn_slice/views/arn_slice_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by clock gate and location after synthesis"

# reset and scan ports, which the locked budgets do not name
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# scan shift: the budgets as in the functional mode, against the 10 ns clocks
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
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
