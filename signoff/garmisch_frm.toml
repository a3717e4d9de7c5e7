include = ["signoff/garmisch_frm.limits.toml", "signoff/garmisch_frm_common.toml"]
design = "design.json"
patience = 4

[vars]
out = "build/garmisch_frm"    # -D out=FOLDER judges another build of the same commit
final = "6_final"             # -D final=5_place judges the placed database

# POWER
# Release 1.2 recovers power against release 1.1 (115.469 mW on the workload
# at TT, run r11): at least 10% below it.
[[goal]]
figure = "power_mw"
max = 103.9

[files]
synth = "$out/1_synth.v"
odb = "$out/$final.odb"
gds = "$out/6_final.gds"
