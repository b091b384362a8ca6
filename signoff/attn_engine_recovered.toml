# Engine after leakage recovery: the routed engine with cells moved to a higher
# Vt of the same footprint, holding the tile after its own recovery
include = ["signoff/attn_engine.limits.toml", "signoff/attn_engine.power.toml"]
design = "designs/attn_engine.json"
patience = 4

[files]
synth = "build/attn_engine/results/asap7/attn_engine/base/1_2_yosys.v"
odb = "build/attn_engine/results/asap7/attn_engine/recovered/6_final.odb"
gds = "build/attn_engine/results/asap7/attn_engine/recovered/6_final.gds"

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
lef = "build/score_tile/abstract_recovered/score_tile.lef"
gds = "build/score_tile/results/asap7/score_tile/recovered/6_final.gds"
lib = { slow = "build/score_tile/abstract_recovered/score_tile_slow.lib", fast = "build/score_tile/abstract_recovered/score_tile_fast.lib", typical = "build/score_tile/abstract_recovered/score_tile_typ.lib" }

# clock-domain crossings of the register ring (Specification, section Clock-domain
# crossings)
[[crossing]]
scheme = "synchroniser"
from = ["ring.request", "ring.acknowledge", "ring.ring_resetting"]
reason = "request and acknowledge of the four-phase snapshot handshake, and the ring side's reset state, each through a sync_bit"

[[crossing]]
scheme = "qualified"
from = ["ring.image", "ring.image_settings"]
reason = "held by the ring side from a cycle before the acknowledge until the request falls; the core loads them only when it sees the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["ring.sent_busy", "ring.sent_error", "ring.sent_done"]
reason = "written by the core a cycle before it raises the request and held until the handshake ends; the ring side loads them when it sees the synchronized request"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset pin goes only through its own reset_sync"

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

# ports that the interface fixes but the engine does not need
[[allow]]
what = "unread_input"
names = ["desc_data[52]", "desc_data[53]", "desc_data[54]", "desc_data[55]", "desc_data[56]", "desc_data[57]",
         "desc_data[58]", "desc_data[59]", "desc_data[60]", "desc_data[61]", "desc_data[62]", "desc_data[63]"]
reason = "descriptor bits 63:52 are reserved, written as zero and ignored (Interface, Descriptor)"

[[allow]]
what = "constant_output"
names = ["fill_req_index[13]", "fill_req_index[14]", "fill_req_index[15]"]
reason = "the largest record index is a query block, at most 8,191 (65,536 tokens in blocks of 8), so index bits 15:13 stay zero; the port keeps the interface's 16 bits"

[[allow]]
what = "constant_output"
names = ["stat_data[63]"]
reason = "the sign of the running sum l, which is never negative, and a NaN row sends 0x7FC00000 (Interface, Row statistics)"

[[allow]]
what = "unread_input"
names = ["fill_tlast", "fill_tuser[51]", "fill_tuser[52]", "fill_tuser[53]", "fill_tuser[54]", "fill_tuser[55]",
         "fill_tuser[56]", "fill_tuser[57]", "fill_tuser[58]", "fill_tuser[59]", "fill_tuser[60]", "fill_tuser[61]"]
reason = "the engine counts each record's beats by its kind and does not read fill_tlast, and fill_tuser bits 61:51 are zero in every record kind (Interface, Fill request and fill stream)"

# Recovery only swaps masters between the R, L and SL flavours of a cell: the
# logic, the places of all cells and macros, the clock tree, the pins and the
# outline stay, and so does every wire and via, the power grid's included.
[frozen]
start = "build/attn_engine/results/asap7/attn_engine/base/6_final.odb"
keep = ["logic", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V0", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]
