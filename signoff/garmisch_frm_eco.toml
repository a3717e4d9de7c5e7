include = ["signoff/garmisch_frm.limits.toml", "signoff/garmisch_frm_common.toml"]
name = "garmisch_frm-eco"
design = "eco/design.json"
patience = 4

[vars]
out = "build/garmisch_frm"    # -D out=FOLDER judges another build of the same commit

# Release 1.1 is an ECO on the routed 1.0 database: the lane reset patch in
# eco/ and a larger hold margin. files.synth is the patched RTL's synthesis.
[files]
synth = "$out/eco/1_synth.v"
odb = "$out/7_eco.odb"
gds = "$out/7_eco.gds"

[frozen]
start = "$out/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = []
reason = "to be filled in"
