include = ["signoff/glomma_ns.limits.toml", "signoff/glomma_ns.bumps.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/glomma_ns/1_synth.v"
odb = "build/glomma_ns/9_final.odb"
gds = "build/glomma_ns/9_final.gds"

[[timing.port]]
name = ["inj_*", "volt_*"]
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["step_*"]
modes = ["shift"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["apb_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["clk", "pclk", "rst_n", "presetn"]
driver = "BUFx2_ASAP7_75t_R"

[[mode]]
name = "func"
sdc = ["constraints/glomma_ns.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/glomma_ns.shift.sdc"]

[[macro]]
name = "ns_tile"
lef = "build/ns_tile/ns_tile.lef"
gds = "build/ns_tile/9_final.gds"
lib = { slow = "build/ns_tile/ns_tile_ss.lib", typical = "build/ns_tile/ns_tile_tt.lib", fast = "build/ns_tile/ns_tile_ff.lib" }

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

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "both resets are asynchronous at the pins and each is sampled as data by the two-flop synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode bypasses no reset, so in shift each reset still reaches only the first stage of its synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request"]
reason = "the bridge's request enters the core through u_config.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.acknowledge", "u_core_reset_sync.stage_2"]
reason = "the core's acknowledge and its synchronized reset enter the apb domain through the bridge's own synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.request_write", "u_apb_bridge.request_address", "u_apb_bridge.request_data"]
reason = "the access is held in pclk registers from the request until the acknowledge, and the core reads it only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config.response_data", "u_config.response_error"]
reason = "read data and error are held in clk registers from the acknowledge until the request drops, through a core reset too, since the core takes no access while it is in reset, and the bridge takes them only behind the synchronized acknowledge"

[[allow]]
what = "constant_output"
names = [
  "volt_data[105]", "volt_data[106]", "volt_data[107]", "volt_data[108]", "volt_data[109]",
  "volt_data[110]", "volt_data[111]", "volt_data[112]", "volt_data[113]", "volt_data[114]",
  "volt_data[115]", "volt_data[116]", "volt_data[117]", "volt_data[118]", "volt_data[119]",
  "volt_data[120]", "volt_data[121]", "volt_data[122]", "volt_data[123]", "volt_data[124]",
  "volt_data[125]", "volt_data[126]", "volt_data[127]", "volt_data[233]", "volt_data[234]",
  "volt_data[235]", "volt_data[236]", "volt_data[237]", "volt_data[238]", "volt_data[239]",
  "volt_data[240]", "volt_data[241]", "volt_data[242]", "volt_data[243]", "volt_data[244]",
  "volt_data[245]", "volt_data[246]", "volt_data[247]", "volt_data[248]", "volt_data[249]",
  "volt_data[250]", "volt_data[251]", "volt_data[252]", "volt_data[253]", "volt_data[254]",
  "volt_data[255]"
]
reason = "bits 127:105 of each voltage word are zero (interface, Voltage stream), so volt_data[127:105] and volt_data[255:233] are tied low"

[[allow]]
what = "unread_input"
names = [
  "apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]",
  "apb_pwdata[30]", "apb_pwdata[31]"
]
reason = "the APB slave ignores apb_paddr[1:0] (interface, APB), and no register field lies above bit 26 (interface, Registers), so apb_pwdata[31:27] have no load"
