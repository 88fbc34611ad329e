kind = "block"
kit = "ihp-sg13g2"
cells = 3000

[timing]
max_delay_ns = 9.5

# clocks
[[timing.clock]]
name = ["*"]
period_ns = 9.5
uncertainty_ns = [0.05, 0.15]

# ports
[[timing.port]]
name = ["*"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sg13g2_buf_4"
load_ff = 10
