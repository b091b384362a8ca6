include = "signoff/attn_engine.limits.toml"
design = "designs/attn_engine.json"
patience = 4

[files]
synth = "build/attn_engine/results/asap7/attn_engine/base/1_2_yosys.v"
odb = "build/attn_engine/results/asap7/attn_engine/base/6_final.odb"
gds = "build/attn_engine/results/asap7/attn_engine/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/attn_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/attn_engine.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[macro]]
name = "score_tile"
lef = "build/score_tile/abstract/score_tile.lef"
gds = "build/score_tile/results/asap7/score_tile/base/6_final.gds"
lib = { slow = "build/score_tile/abstract/score_tile_slow.lib", fast = "build/score_tile/abstract/score_tile_fast.lib", typical = "build/score_tile/abstract/score_tile_typ.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis; the RTL declares the ports and ties scan_out low"

# drivers and loads at every port; shift-mode budgets no tighter than the smallest
# functional one, since scan shift runs at 5 ns
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

# scan ports in the functional mode, where scan_en holds them idle
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]
