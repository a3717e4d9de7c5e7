include = ["signoff/garmisch_frm.limits.toml", "signoff/garmisch_frm_common.toml"]
name = "garmisch_frm-eco"
design = "eco/design.json"
patience = 4

[vars]
out = "build/garmisch_frm"    # -D out=FOLDER judges another build of the same commit

# Release 1.1 is an ECO on the routed 1.0 database, 6_final: the lane reset
# patch of eco/, then the hold passes of the 1.0 flow again. files.synth is the
# synthesis of the patched RTL.
[files]
synth = "$out/eco/1_synth.v"
odb = "$out/7_eco.odb"
gds = "$out/7_eco.gds"

[frozen]
start = "$out/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "release 1.1 is an ECO on the routed 1.0 database: new cells for the lane reset patch and the hold passes, placed in free sites, with only their nets and their neighbours' nets routed again"
