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
hold = { scan_en = 0, "u_slice*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = """scan flops are swapped in and stitched by clock gate and location after synthesis, which also
rewires the slices' scan inputs; a slice reads scan_in only while scan_en is high, so these are held at 0
in the functional comparison, as scan_en is"""

# fields that the interface defines as constant or ignored (doc/interface.rst)
[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the register slave answers OKAY or SLVERR only, so bit 0 of each response is 0"

[[allow]]
what = "constant_output"
names = ["lnk_out_header[25]", "lnk_out_header[26]", "lnk_out_header[27]", "lnk_out_header[28]",
         "lnk_out_header[29]", "lnk_out_header[30]", "lnk_out_header[31]"]
reason = "reserved bits of the row header, sent as 0"

[[allow]]
what = "constant_output"
names = ["st_out_data[51]", "st_out_data[52]", "st_out_data[53]", "st_out_data[54]", "st_out_data[55]",
         "st_out_data[56]", "st_out_data[57]", "st_out_data[58]", "st_out_data[59]", "st_out_data[60]",
         "st_out_data[61]", "st_out_data[62]", "st_out_data[63]"]
reason = "reserved bits of the statistic word, sent as 0"

[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "registers are 32-bit words at word addresses; the byte offset is ignored"

[[allow]]
what = "unread_input"
names = ["axi_wdata[31]"]
reason = "EPSILON holds the magnitude of an FP32 value; its sign bit reads 0 and is not stored, and RANK uses the low bits"

[[allow]]
what = "unread_input"
names = ["lnk_in_header[22]", "lnk_in_header[23]", "lnk_in_header[24]", "lnk_in_header[25]", "lnk_in_header[26]",
         "lnk_in_header[27]", "lnk_in_header[28]", "lnk_in_header[29]", "lnk_in_header[30]", "lnk_in_header[31]"]
reason = "the rank and reserved fields of an incoming row header are ignored; only row and beat are checked"

[[allow]]
what = "unread_input"
names = ["st_in_data[31]", "st_in_data[51]", "st_in_data[52]", "st_in_data[53]", "st_in_data[54]", "st_in_data[55]",
         "st_in_data[56]", "st_in_data[57]", "st_in_data[58]", "st_in_data[59]", "st_in_data[60]", "st_in_data[61]",
         "st_in_data[62]", "st_in_data[63]"]
reason = "a peer's sum of squares is taken with its sign bit as 0, and the reserved bits of the statistic word are ignored"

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
