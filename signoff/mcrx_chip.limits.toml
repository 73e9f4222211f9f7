# mcrx_chip: the MCRX receiver with its pad ring, one flat level

kind = "block"
kit = "ihp-sg13g2"

# planned size ceiling: twice the 30,000-cell estimate
cells = 60000

[limits]
# 2% per rail at 1.25 times peak power; static drop is linear in current
ir_drop_pct = 1.6

[timing]
# crossings and asynchronous inputs
max_delay_ns = 8.0

# core clock, 115.2 MHz
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 8.6806
uncertainty_ns = [0.05, 0.2605]

# scan shift, 25 MHz on the core clock pin
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# branch clock from the down-converter, 61.44 MHz
[[timing.clock]]
name = "ddc_clk"
modes = ["func", "mbist"]
period_ns = 16.276
uncertainty_ns = [0.05, 0.4883]

[[timing.clock]]
name = "ddc_clk"
modes = ["shift"]
period_ns = 16.276
uncertainty_ns = [0.05, 0.4883]
optional = true

# forwarded output clock, core divided by 4
[[timing.clock]]
name = "out_clk"
modes = ["func", "mbist"]
period_ns = 34.7222
uncertainty_ns = [0.05, 1.0417]

[[timing.clock]]
name = "out_clk"
modes = ["shift"]
period_ns = 160.0
uncertainty_ns = [0.05, 4.8]
optional = true

# JTAG, 10 MHz
[[timing.clock]]
name = "tck"
period_ns = 100.0
uncertainty_ns = [0.05, 3.0]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.2605]

# branch inputs, 1.0 to 7.3 ns after ddc_clk at the pins
# the branch B data pins are inouts that only receive here; their board net is 0.5 pF, within what
# the outside driver may carry (1.2 pF), since the 10 pF board load belongs to the output port alone
[[timing.port]]
name = ["bra_data*", "bra_frame", "brb_data*", "brb_frame"]
modes = ["func", "mbist"]
input_ns = [1.0, 7.3]
driver = "sg13g2_buf_4"
load_ff = 500

# output port, 13 ns output delay into 10 pF against out_clk at the pins
[[timing.port]]
name = ["out_data*", "out_valid"]
modes = ["func", "mbist"]
output_ns = [0.0, 13.0]
driver = "sg13g2_buf_4"
load_ff = 10000

# JTAG data pins against tck
[[timing.port]]
name = ["tms", "tdi", "tdo"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sg13g2_buf_4"
load_ff = 10000

# scan out on the branch B inouts, whose pads also read the pin back; the same 0.5 pF board net
[[timing.port]]
name = ["brb_data*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sg13g2_buf_4"
load_ff = 500

# scan shift: scan in on bra_data, scan_en
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sg13g2_buf_4"
load_ff = 10000

[[timing.port]]
name = "*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sg13g2_buf_4"
load_ff = 10000

# signal routing stays on Metal1 to Metal5; routing.top_layer is not set, because that check also counts
# every port, and this chip's signal ports are its TopMetal2 bond pads, so the project's own check of the
# routed database holds the signal wires and vias to Metal5
[routing]
top_supply_layer = "TopMetal2"

[decks]
density = true

# decision pass: slot_strobe rising to irq rising, in core cycles
[[goal]]
figure = "bench_max_decision_cycles"
max = 3500

# lane filter: largest busy time for one sample period, in core cycles
[[goal]]
figure = "bench_max_filter_cycles"
max = 3000

# outline fixed at RTL freeze: square core at 53% utilisation inside the 64-pad ring, 2,807 um die
[[goal]]
figure = "die_area_um2"
max = 7880000
