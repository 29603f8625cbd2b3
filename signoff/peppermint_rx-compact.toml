include = ["signoff/peppermint_rx-compact.limits.toml", "signoff/peppermint_rx-compact.sources.toml"]
design = "design.json"
patience = 4

# another build folder: signoff run ... -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/synth/peppermint_rx.v"
def = "$build/final/peppermint_rx.def"
gds = "$build/final/peppermint_rx.gds"

# The die, rows and pins of compact-19, the layout of release 2.0, which passed the pin-access trial (make
# frozen-start). Compact-9 passed it first; the south channels then widened and the APB pins moved 44 um east.
[frozen]
start = "signoff/frozen/peppermint_rx-compact.pins.def"
keep = ["pins", "pin_order", "outline"]
reason = "the next chip places its floorplan against the slot's pins, their order along each edge and the die and core of compact-19, which release 2.0 keeps from here on"

[[mode]]
name = "func_hi"
sdc = ["constraints/func_hi.sdc"]

[[mode]]
name = "func_lo"
sdc = ["constraints/func_lo.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "build/views/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v"]

# adc_clk forwards the core clock, and the ADC ports are timed against it with the core clock's uncertainty
[[timing.clock]]
name = "adc_clk"
modes = ["func_hi"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "adc_clk"
modes = ["func_lo"]
period_ns = 31.25
uncertainty_ns = [0.05, 0.9375]

# project budgets beside the specification's
# irq goes to the fabric that reads the APB data and takes the same 9.4 ns
[[timing.port]]
name = "irq"
modes = ["func_hi", "func_lo"]
output_ns = [0, 9.4]

# the ADC captures adc_rate on adc_clk with 40% of the core period, counted from adc_clk at its pin as the
# specification's ADC entry sets
[[timing.port]]
name = "adc_rate"
modes = ["func_hi", "func_lo"]
output_pct = [0, 40]

# static in functional modes, still timed at 4 ns
[[timing.port]]
name = "scan_*"
modes = ["func_hi", "func_lo"]
input_ns = [0, 4.0]

# a 25 MHz tester drives and strobes every port 12 ns from the scan clock
[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0, 12]
output_ns = [0, 12]

# the SRAMs' 0.04 ns slew limit on address and mask pins
[[timing.macro_pin]]
name = ["u_*.u_macro/addr0*", "u_*.u_macro/addr1*", "u_*.u_macro/wmask0*"]
reason = "the macros' Liberty limits these pins to 0.04 ns, which no cell meets; the SDC holds them to 0.75 ns"

# the scan clock as it reaches each tree in scan shift
[[timing.clock]]
name = "scan_*"
modes = ["scan_shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# the mux's own flops: cleared at once by the core reset
[[crossing]]
scheme = "other"
from = ["rst_core_n"]
to = ["u_clock_ctrl.u_core_mux.*"]
modes = ["func_hi", "func_lo"]
reason = "the core reset clears the clock mux's synchronizers and enable flops at once, so that a source stopped high cannot hold the core clock; the mux restarts on clk_lo when the reset ends"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_sys_n"]
modes = ["func_hi", "func_lo"]
reason = "both resets are asserted asynchronously and released through a two-flop synchronizer in each clock that they feed"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.rate_sel", "u_apb_regs.request", "u_apb_regs.u_core_regs.acknowledge", "u_apb_regs.u_core_regs.converged_toggle", "u_frame_ctrl.drop_toggle", "u_frame_ctrl.read_gray", "u_frame_ctrl.write_gray"]
reason = "the rate select, the register handshake and the toggles cross as single bits, the frame pointers in Gray code, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.core_address", "u_apb_regs.core_wdata", "u_apb_regs.core_write"]
reason = "held from the request until the acknowledge returns, and taken by the core only after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.u_core_regs.read_data"]
reason = "held by the core from the acknowledge on, and taken on the APB side only after the synchronized acknowledge"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps in the scan flops and stitches the chains; the RTL ties scan_out low"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "APB addresses are word aligned, so the two low address bits are ignored"

# the power goal of release 1.2, kept by the compact derivative: the workload at the typical corner within 70 mW
# (runs/power.rst)
[[goal]]
figure = "power_mw"
max = 70
