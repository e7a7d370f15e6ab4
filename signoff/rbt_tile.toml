include = "signoff/rbt_tile.limits.toml"
design = "designs/rbt_tile.json"

[files]
synth = "build/rbt_tile/results/asap7/rbt_tile/base/1_2_yosys.v"
odb = "build/rbt_tile/results/asap7/rbt_tile/eco/6_final.odb"
gds = "build/rbt_tile/results/asap7/rbt_tile/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rbt_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rbt_tile.sdc"]

# The committed abstract and timing models of the tile against the ones
# that make views builds from the final database.
[[rebuilt]]
committed = "views/rbt_tile/rbt_tile.lef"
built = "build/views/rbt_tile/rbt_tile.lef"

[[rebuilt]]
committed = "views/rbt_tile/rbt_tile_*.lib"
built = "build/views/rbt_tile/rbt_tile_*.lib"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis; the RTL ties scan_out low"

# Distances are compared as keys with 15 mantissa bits, and tmin's key is
# rounded toward minus infinity, which drops its low eight mantissa bits.
[[allow]]
what = "unread_input"
names = ["node_ctx[63]", "node_ctx[64]", "node_ctx[65]", "node_ctx[66]",
         "node_ctx[67]", "node_ctx[68]", "node_ctx[69]", "node_ctx[70]"]
reason = "the low eight mantissa bits of tmin, which its distance key drops when it rounds toward minus infinity (Krazel-RBT interface, Distance format)"

[power]
workload = "test=stream"

# Tile port budgets: the top's launch and result registers sit in the spine,
# so the top's side of each tile port path takes 550 ps of the cycle.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0
