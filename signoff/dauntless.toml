# Dauntless-DFT sign-off, as implemented

include = "signoff/dauntless.limits.toml"
design = "design.json"
# Gate-level runs of about 200,000 cells take several times the default time-outs
patience = 4

[files]
synth = "build/synth/dauntless.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

# Memories with the project's own overwriting models
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

# Thermal and droop sensor, a black box with the project's views
[[macro]]
name = "thermal_droop_sensor"
lef = "views/thermal_droop_sensor.lef"
lib = { slow = "views/thermal_droop_sensor_ss.lib", typical = "views/thermal_droop_sensor_tt.lib", fast = "views/thermal_droop_sensor_ff.lib" }
model = ["tb/models/thermal_droop_sensor.sv"]

# Port figures that the specification leaves to the implementation
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "m_axis_*"
load_ff = 10

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[sim]
models = ["tb/models/ICGx2_ASAP7_75t_R.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps every flop for a scan flop and stitches the chains after placement; the RTL ties scan_out low"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n reaches only the core reset synchroniser, which asserts at once and releases on clk"

[[crossing]]
scheme = "other"
from = ["presetn"]
modes = ["func"]
reason = "presetn clears the APB reset synchroniser and also gates sensor_alarm low at once, so the alarm is 0 from power-up before pclk runs; that gate ends at the port, and no register reads it"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "in shift both resets are held inactive by the tester, and the reset synchronisers are the only flops off the chains"

# APB domain into the core clock domain
[[crossing]]
scheme = "synchroniser"
from = ["*.ctrl_enable", "*.twiddle_request", "*.snapshot_request", "*.reset_ack"]
reason = "levels of the APB domain, each through a two-flop synchroniser in the core clock domain"

[[crossing]]
scheme = "qualified"
from = ["*.twiddle_request_addr", "*.twiddle_request_data"]
reason = "held stable from the request until the acknowledge, and taken only behind the synchronised request"

[[crossing]]
scheme = "static"
from = ["*.table_entries*"]
reason = "table writes complete only while ENABLE is 0, the engine is idle and the core clock domain is out of reset, so the core reads the table only while it cannot change"

# Core clock domain into the APB domain
[[crossing]]
scheme = "synchroniser"
from = ["*.reset_report", "*.stop_ack", "*.twiddle_ack", "*.snapshot_ack"]
reason = "levels of the core clock domain, each through a two-flop synchroniser in the APB domain"

[[crossing]]
scheme = "qualified"
from = ["*.snapshot_sat_count", "*.snapshot_len_errors", "*.snapshot_size_errors", "*.snapshot_frame_count", "*.snapshot_idle", "*.snapshot_sat_event", "*.snapshot_len_event", "*.snapshot_size_event"]
reason = "the snapshot is held from the acknowledge until the next request, and the APB domain takes it only behind the synchronised acknowledge"

# Feed points on the M9 straps, standing for the top's bumps at 43.2 um by 48 um
[power]
mode = "func"
sources.VDD = [
    ["M9", 7.56, 24.0], ["M9", 7.56, 72.0], ["M9", 7.56, 120.0], ["M9", 7.56, 168.0], ["M9", 7.56, 216.0],
    ["M9", 50.76, 24.0], ["M9", 50.76, 72.0], ["M9", 50.76, 120.0], ["M9", 50.76, 168.0], ["M9", 50.76, 216.0],
    ["M9", 93.96, 24.0], ["M9", 93.96, 72.0], ["M9", 93.96, 120.0], ["M9", 93.96, 168.0], ["M9", 93.96, 216.0],
    ["M9", 137.16, 24.0], ["M9", 137.16, 72.0], ["M9", 137.16, 120.0], ["M9", 137.16, 168.0], ["M9", 137.16, 216.0],
    ["M9", 180.36, 24.0], ["M9", 180.36, 72.0], ["M9", 180.36, 120.0], ["M9", 180.36, 168.0], ["M9", 180.36, 216.0],
    ["M9", 223.56, 24.0], ["M9", 223.56, 72.0], ["M9", 223.56, 120.0], ["M9", 223.56, 168.0], ["M9", 223.56, 216.0],
    ["M9", 266.76, 24.0], ["M9", 266.76, 72.0], ["M9", 266.76, 120.0], ["M9", 266.76, 168.0], ["M9", 266.76, 216.0],
    ["M9", 309.96, 24.0], ["M9", 309.96, 72.0], ["M9", 309.96, 120.0], ["M9", 309.96, 168.0], ["M9", 309.96, 216.0],
    ["M9", 353.16, 24.0], ["M9", 353.16, 72.0], ["M9", 353.16, 120.0], ["M9", 353.16, 168.0], ["M9", 353.16, 216.0],
]
sources.VSS = [
    ["M9", 39.96, 24.0], ["M9", 39.96, 72.0], ["M9", 39.96, 120.0], ["M9", 39.96, 168.0], ["M9", 39.96, 216.0],
    ["M9", 83.16, 24.0], ["M9", 83.16, 72.0], ["M9", 83.16, 120.0], ["M9", 83.16, 168.0], ["M9", 83.16, 216.0],
    ["M9", 126.36, 24.0], ["M9", 126.36, 72.0], ["M9", 126.36, 120.0], ["M9", 126.36, 168.0], ["M9", 126.36, 216.0],
    ["M9", 169.56, 24.0], ["M9", 169.56, 72.0], ["M9", 169.56, 120.0], ["M9", 169.56, 168.0], ["M9", 169.56, 216.0],
    ["M9", 212.76, 24.0], ["M9", 212.76, 72.0], ["M9", 212.76, 120.0], ["M9", 212.76, 168.0], ["M9", 212.76, 216.0],
    ["M9", 255.96, 24.0], ["M9", 255.96, 72.0], ["M9", 255.96, 120.0], ["M9", 255.96, 168.0], ["M9", 255.96, 216.0],
    ["M9", 299.16, 24.0], ["M9", 299.16, 72.0], ["M9", 299.16, 120.0], ["M9", 299.16, 168.0], ["M9", 299.16, 216.0],
    ["M9", 342.36, 24.0], ["M9", 342.36, 72.0], ["M9", 342.36, 120.0], ["M9", 342.36, 168.0], ["M9", 342.36, 216.0],
]

# Butterfly registers that the register compare cannot pair
[[retimed]]
registers = ["u_stage*.butterfly.*", "u_stage*.u_butterfly.*"]
reason = "the register compare finds no RTL name for the netlist registers of the butterflies' arrays of pipeline structs (outer_rotated, inner_rotated), and leaves the registers fed from them unmatched; the equivalence check proves the placed netlist equal to the RTL, and sign-off's equiv proves the final netlist equal to the synthesized one"
