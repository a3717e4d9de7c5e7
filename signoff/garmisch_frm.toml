include = "signoff/garmisch_frm.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/garmisch_frm/1_synth.v"
odb = "build/garmisch_frm/6_final.odb"
gds = "build/garmisch_frm/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/garmisch_frm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/garmisch_frm_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

# SCAN
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock to another"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after synthesis, and the chains are stitched by location after global placement"

# PORTS
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "map_*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "tx_*"
modes = ["shift"]
output_ns = [-0.030, 0.670]

[[timing.port]]
name = "pt_*"
modes = ["shift"]
input_ns = [0.020, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4
