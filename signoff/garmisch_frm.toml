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

# WHAT THE TOP SEES
# The top's share of the static drop was set on release 1.1's 1.23%, and the
# neighbours' port budgets count from 1.1's mean clock arrivals at the port
# registers (run r11), so each mean stays within 10 ps of those.
[[goal]]
figure = "ir_drop_pct"
max = 1.23

[[goal]]
figure = "clock_arrival_clk_core_func_SS_ns"
min = 0.2243
max = 0.2443

[[goal]]
figure = "clock_arrival_clk_core_func_TT_ns"
min = 0.1733
max = 0.1933

[[goal]]
figure = "clock_arrival_clk_core_func_FF_ns"
min = 0.1471
max = 0.1671

[[goal]]
figure = "clock_arrival_clk_tx_func_SS_ns"
min = 0.2225
max = 0.2425

[[goal]]
figure = "clock_arrival_clk_tx_func_TT_ns"
min = 0.1790
max = 0.1990

[[goal]]
figure = "clock_arrival_clk_tx_func_FF_ns"
min = 0.1566
max = 0.1766

[[goal]]
figure = "clock_arrival_clk_pt_func_SS_ns"
min = 0.1280
max = 0.1480

[[goal]]
figure = "clock_arrival_clk_pt_func_TT_ns"
min = 0.1009
max = 0.1209

[[goal]]
figure = "clock_arrival_clk_pt_func_FF_ns"
min = 0.0871
max = 0.1071

[[goal]]
figure = "clock_arrival_clk_apb_func_SS_ns"
min = 0.1595
max = 0.1795

[[goal]]
figure = "clock_arrival_clk_apb_func_TT_ns"
min = 0.1202
max = 0.1402

[[goal]]
figure = "clock_arrival_clk_apb_func_FF_ns"
min = 0.1000
max = 0.1200

[files]
synth = "$out/1_synth.v"
odb = "$out/$final.odb"
gds = "$out/6_final.gds"
