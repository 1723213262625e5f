set core_period 8.0

# The testbench runs hclk at 12.5 x 8.0 / 8.695 ns beside an
# 8.0 ns clk, and sign-off judges the bench and power at the constraints'
# clocks, so the grade times hclk at that period. It bounds the 12.5 ns at
# which the fabric runs.
set fabric_period 11.5
