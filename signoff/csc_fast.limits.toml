kind = "block"
kit = "ihp-sg13g2"

# twice the planned 32,000 instances
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.0

# core clock, 125 MHz speed grade
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

# fabric clock, 80 MHz
[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

# scan shift, 25 MHz on both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# west samples
[[timing.port]]
name = "rx_*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

# south synthesizer
[[timing.port]]
name = "syn_*"
modes = ["func"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.7]

# east doppler record
[[timing.port]]
name = "dop_*"
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.5]

# north fabric bus and interrupt
[[timing.port]]
name = ["ahb_*", "irq"]
modes = ["func"]
input_ns = [0.0, 6.3]
output_ns = [0.0, 6.3]

# scan ports, and every port in shift mode
[[timing.port]]
name = "*"
input_pct = [0, 30]
output_pct = [0, 30]
driver = "sg13g2_buf_4"
load_ff = 20

[[goal]]
figure = "bench_search_cycles"
max = 2100

[[goal]]
figure = "bench_strobe_to_word_cycles"
max = 6

# the base outline, so that the top can take either speed grade
[[goal]]
figure = "die_area_um2"
max = 2735000
