include = "signoff/apec_channel.limits.toml"
design = "designs/apec_channel.json"

[vars]
build = "build"                    # the build tree; signoff run -D build=OTHER judges another

[files]
synth = "$build/apec_channel/1_synth.v"
odb = "$build/apec_channel/6_final.odb"
gds = "$build/apec_channel/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/apec_channel/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/apec_channel/shift.sdc"]

# port budgets
[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 3.6]              # both sides need a buffer tree for the synchronised reset
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 4.3]              # launch register and route at the top take 60% of the period
output_ns = [0.0, 4.3]             # route and capture register at the top take 60% of the period
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 12.0]             # the top's 10 ns for the tester plus 2 ns of top-level route
output_ns = [0.0, 12.0]
driver = "sg13g2_buf_4"
load_ff = 10

# memories
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# test controls
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition keeps the top's scan interface, but it has no reset synchroniser for test_mode to bypass"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flip-flops are swapped in and stitched during placement, and the RTL ties scan_out low"
