include = "signoff/wse_top.limits.toml"
design = "build/revb/design.json"
patience = 4

# Revision B: sources patched by make revb-rtl, netlist of make revb-synth,
# layout of the ECO stage on the revision A database
[files]
synth = "build/revb/synth/wse_top.v"
def = "build/revb/eco/wse_top.def"
gds = "build/revb/gds/wse_top.gds"

# A metal-only change: against the routed revision A layout, no cell moves and
# the base layers, pins, outline and the met5 grid with its vias stay as they are
[frozen]
start = "build/final/wse_top.def"
keep = ["placement", "base_layers", "pins", "outline"]
layers = ["met5", "via4"]
reason = "revision B is a metal-only change on spare cells of the routed revision A layout"

# modes
[[mode]]
name = "func"
sdc = ["constraints/wse_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wse_top.shift.sdc"]

# SRAM macros
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

# mutants
[[mutants.keep]]
module = "sky130_sram_2kbyte_1rw1r_32x512_8"
reason = "a macro model whose delays are its function: read data lands after the falling edge and is lost after the next rising edge"

[[mutants.keep]]
module = "sky130_sram_1kbyte_1rw1r_32x256_8"
reason = "a macro model whose delays are its function: read data lands after the falling edge and is lost after the next rising edge"

# clocks and resets: drivers only, the resets are bounded by set_max_delay
[[timing.port]]
name = ["clk", "pclk", "rst_n", "presetn"]
driver = "sky130_fd_sc_hd__buf_2"

# scan ports in the functional mode, a quarter of their chain's period
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0, 25]
output_pct = [0, 25]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

# every port in scan shift, a quarter of the 40 ns shift period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 25]
output_pct = [0, 25]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

[[timing.macro_pin]]
name = ["u_engine*.u_macro/addr0", "u_engine*.u_macro/addr1", "u_engine*.u_macro/wmask0"]
reason = "the SRAM views limit slew on these pins to 0.04 ns, which no cell of the kit meets; they are held to the SDC's 1.0 ns limit"

# the APB byte lanes: accesses are whole words, so bits 1 and 0 are ignored
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words; the interface ignores address bits 1 and 0"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request", "u_registers.acknowledge", "u_registers.irq_request"]
reason = "the four-phase APB request and acknowledge, and the interrupt, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["presetn"]
reason = "APB reset pin, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
reason = "core reset pin, asserted asynchronously and released through each block's synchronizer; the pclk side samples it through a two-flop synchronizer without reset (u_core_reset_apb_sync)"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.hold_address", "u_apb_bridge.hold_write", "u_apb_bridge.hold_wdata"]
reason = "held in pclk flops that load only while request and acknowledge are both low, and copied into clk flops on a clock gate that the synchronized request opens for one cycle"

[[crossing]]
scheme = "qualified"
from = ["u_registers.read_data", "u_registers.read_error"]
reason = "loaded in the core domain before the acknowledge rises and held until the request falls; the bridge takes them after the synchronized acknowledge"

# Feed points: both ends of every met5 strap segment of the 3,351 um die,
# where the SoC's grid is sure to join it. The lists are printed by
# scripts/feed_points.tcl, and make feed-points compares them with the grid.
[power]
sources.VDD = [
  ["met5", 6.66, 11.90], ["met5", 1754.79, 11.90],
  ["met5", 2109.21, 11.90], ["met5", 3343.98, 11.90],
  ["met5", 6.66, 114.24], ["met5", 3343.98, 114.24],
  ["met5", 6.66, 223.04], ["met5", 3343.98, 223.04],
  ["met5", 6.66, 331.84], ["met5", 3343.98, 331.84],
  ["met5", 6.66, 440.64], ["met5", 3343.98, 440.64],
  ["met5", 6.66, 549.44], ["met5", 3343.98, 549.44],
  ["met5", 6.66, 658.24], ["met5", 3343.98, 658.24],
  ["met5", 6.66, 767.04], ["met5", 3343.98, 767.04],
  ["met5", 6.66, 875.84], ["met5", 3343.98, 875.84],
  ["met5", 6.66, 984.64], ["met5", 3343.98, 984.64],
  ["met5", 6.66, 1093.44], ["met5", 3343.98, 1093.44],
  ["met5", 6.66, 1181.50], ["met5", 723.47, 1181.50],
  ["met5", 942.19, 1181.50], ["met5", 2406.15, 1181.50],
  ["met5", 2624.87, 1181.50], ["met5", 3343.98, 1181.50],
]
sources.VSS = [
  ["met5", 6.66, 18.70], ["met5", 1754.79, 18.70],
  ["met5", 2109.21, 18.70], ["met5", 3343.98, 18.70],
  ["met5", 6.66, 59.84], ["met5", 3343.98, 59.84],
  ["met5", 6.66, 168.64], ["met5", 3343.98, 168.64],
  ["met5", 6.66, 277.44], ["met5", 3343.98, 277.44],
  ["met5", 6.66, 386.24], ["met5", 3343.98, 386.24],
  ["met5", 6.66, 495.04], ["met5", 3343.98, 495.04],
  ["met5", 6.66, 603.84], ["met5", 3343.98, 603.84],
  ["met5", 6.66, 712.64], ["met5", 3343.98, 712.64],
  ["met5", 6.66, 821.44], ["met5", 3343.98, 821.44],
  ["met5", 6.66, 930.24], ["met5", 3343.98, 930.24],
  ["met5", 6.66, 1039.04], ["met5", 3343.98, 1039.04],
  ["met5", 6.66, 1147.84], ["met5", 3343.98, 1147.84],
  ["met5", 6.66, 1188.30], ["met5", 723.47, 1188.30],
  ["met5", 942.19, 1188.30], ["met5", 2406.15, 1188.30],
  ["met5", 2624.87, 1188.30], ["met5", 3343.98, 1188.30],
]
