include = "signoff/wse_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/wse_top.v"
def = "build/final/wse_top.def"
gds = "build/final/wse_top.gds"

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
