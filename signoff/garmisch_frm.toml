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
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and stitched after global placement"
