# a metal-only change on the spares, judged against the release layout: make spare-trial
# the main configuration is not included, because its own [frozen] table would clash with this one; the trial runs
# the frozen check alone, which needs only the limits, the layout and the macro views
include = ["signoff/peppermint_rx-compact.limits.toml"]
design = "design.json"

[vars]
build = "build"

[files]
def = "$build/final/peppermint_rx.def"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "build/views/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"

[frozen]
start = "build/final/peppermint_rx.def"
keep = ["base_layers", "pins", "outline"]
layers = ["via4", "met5"]
reason = "a metal-only change on a spare inverter keeps every cell, pin and the outline, and the supply straps"
