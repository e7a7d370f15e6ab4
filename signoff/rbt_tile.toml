include = "signoff/rbt_tile.limits.toml"
design = "designs/rbt_tile.json"

[files]
synth = "build/rbt_tile/results/asap7/rbt_tile/base/1_2_yosys.v"
odb = "build/rbt_tile/results/asap7/rbt_tile/base/6_final.odb"
gds = "build/rbt_tile/results/asap7/rbt_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rbt_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rbt_tile.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis; the RTL ties scan_out low"

[power]
workload = "test=stream"
