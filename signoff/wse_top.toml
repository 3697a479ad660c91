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
