include = "signoff/ns_tile.limits.toml"
design = "designs/ns_tile.json"

[files]
synth = "build/ns_tile/1_synth.v"
odb = "build/ns_tile/9_final.odb"
gds = "build/ns_tile/9_final.gds"

# Every data input comes from a top register, so its change is counted
# from 35 ps (3% of the period) after the mean; flat timing checks it.
[[timing.port]]
name = "*"
input_pct = [3.0, 60.0]
output_pct = [0.0, 70.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[extra_bench]]
top = "ns_tile_tb"
files = ["tb/ns_tile_tb.sv"]
plusargs = [
  "+test=program +case=branching +tile=0",
  "+test=program +case=chain +tile=5 +delay=6 +seed=2",
  "+test=program +case=queue +tile=4",
  "+test=reset +case=branching +tile=2",
  "+test=ahead +case=branching +tile=4 +delay=9",
]

[[mode]]
name = "func"
sdc = ["constraints/ns_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ns_tile.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement, so the scan ports and scan data pins only carry data in shift mode"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode sets the shift mode's case analysis and has no load inside the tile"
