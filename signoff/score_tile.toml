include = "signoff/score_tile.limits.toml"
design = "designs/score_tile.json"

[files]
synth = "build/score_tile/results/asap7/score_tile/base/1_2_yosys.v"
odb = "build/score_tile/results/asap7/score_tile/base/6_final.odb"
gds = "build/score_tile/results/asap7/score_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/score_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/score_tile.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis; the RTL declares the ports and ties scan_out low"
