# Scheduling tile, hardened and placed eight times
include = "signoff/sch_tile.limits.toml"
design = "designs/sch_tile.json"

[files]
synth = "build/sch_tile/synth.v"
def = "build/sch_tile/final.def"
gds = "build/sch_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sch_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sch_tile.shift.sdc"]

# Scan flops and chains go in after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

# The widest field that a configuration write sets is the 9-bit increment. The bus slave
# refuses a write with a value beyond its field, so bits 15:9 only ever carry zeros.
[[allow]]
what = "unread_input"
names = ["cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]"]
reason = "bits of the configuration write data above the 9-bit increment, always zero"

[[macro]]
name = "fakeram7_256x32"
model = ["model/fakeram7_256x32.sv"]

# Port budgets, derived in the physical design document
[[timing.port]]
name = "clk"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "req_*"
modes = ["func", "shift"]
output_ns = [0.0, 0.95]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "acc_*"
modes = ["func", "shift"]
output_ns = [0.0, 0.95]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "gnt_*"
modes = ["func", "shift"]
output_ns = [0.0, 0.80]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "cfg_done"
modes = ["func", "shift"]
output_ns = [0.0, 0.80]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "cfg_rdata*"
modes = ["func", "shift"]
output_ns = [0.0, 0.80]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "cfg_busy"
modes = ["func", "shift"]
output_ns = [0.0, 0.80]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "tile_busy"
modes = ["func", "shift"]
output_ns = [0.0, 0.80]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "tile_ready"
modes = ["func", "shift"]
output_ns = [0.0, 0.80]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "tile_overflow"
modes = ["func", "shift"]
output_ns = [0.0, 0.80]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "bin_map*"
modes = ["func", "shift"]
output_ns = [0.0, 0.80]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_out*"
modes = ["func", "shift"]
output_ns = [0.0, 0.80]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "mem*_ce"
modes = ["func", "shift"]
output_ns = [-0.03, 0.20]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "mem*_we"
modes = ["func", "shift"]
output_ns = [-0.03, 0.20]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "mem*_addr*"
modes = ["func", "shift"]
output_ns = [-0.03, 0.20]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "mem*_wdata*"
modes = ["func", "shift"]
output_ns = [-0.03, 0.20]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "mem*_rdata*"
modes = ["func", "shift"]
input_ns = [0.19, 0.28]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "win_*"
modes = ["func", "shift"]
input_ns = [0.02, 0.45]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "rst_n"
modes = ["func", "shift"]
input_ns = [0.02, 0.30]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "tile_id*"
modes = ["func", "shift"]
input_ns = [0.02, 0.30]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "slot_*"
modes = ["func", "shift"]
input_ns = [0.02, 0.30]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "arr_*"
modes = ["func", "shift"]
input_ns = [0.02, 0.30]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "cfg_valid"
modes = ["func", "shift"]
input_ns = [0.02, 0.30]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "cfg_write"
modes = ["func", "shift"]
input_ns = [0.02, 0.30]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "cfg_addr*"
modes = ["func", "shift"]
input_ns = [0.02, 0.30]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "cfg_wdata*"
modes = ["func", "shift"]
input_ns = [0.02, 0.30]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_in*"
modes = ["func", "shift"]
input_ns = [0.02, 0.30]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5
