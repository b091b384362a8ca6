# Score tile after leakage recovery: the signed-off routed tile with cells moved
# to a higher Vt of the same footprint, and nothing else changed
include = "signoff/score_tile.limits.toml"
design = "designs/score_tile.json"

[files]
synth = "build/score_tile/results/asap7/score_tile/base/1_2_yosys.v"
odb = "build/score_tile/results/asap7/score_tile/recovered/6_final.odb"
gds = "build/score_tile/results/asap7/score_tile/recovered/6_final.gds"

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

# tile port budgets: one cycle from the top's column registers to the tile input
# register, and one from the tile output register to the top's east port register
[[timing.port]]
name = "*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# activity for power: the tile's share of the engine's sustained workload
[power]
workload = "test=workload"

# Recovery only swaps masters between the R, L and SL flavours of a cell: the
# logic, the places of all cells, the clock tree, the pins and the outline stay,
# and so does every wire and via.
[frozen]
start = "build/score_tile/results/asap7/score_tile/base/6_final.odb"
keep = ["logic", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "V0", "V1", "V2", "V3", "V4", "V5", "V6"]
