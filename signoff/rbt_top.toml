include = "signoff/rbt_top.limits.toml"
design = "designs/rbt_top.json"
patience = 4

[files]
synth = "build/rbt_top/results/asap7/rbt_top/base/1_2_yosys.v"
odb = "build/rbt_top/results/asap7/rbt_top/base/6_final.odb"
gds = "build/rbt_top/results/asap7/rbt_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rbt_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rbt_top.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/fakeram7_64x256.sv"]

[[macro]]
name = "rbt_tile"
lef = "build/rbt_tile/views/rbt_tile.lef"
gds = "build/rbt_tile/results/asap7/rbt_tile/eco/6_final.gds"
lib = { slow = "build/rbt_tile/views/rbt_tile_slow.lib", fast = "build/rbt_tile/views/rbt_tile_fast.lib", typical = "build/rbt_tile/views/rbt_tile_typical.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan flops are swapped in and stitched after synthesis, around each tile's chains"

[power]
workload = "test=workload"
from_ns = "workload_window_start_ns"
to_ns = "workload_window_end_ns"
