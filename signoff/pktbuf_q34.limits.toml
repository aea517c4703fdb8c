kind = "block"
kit = "asap7"
cells = 45000

[timing]
max_delay_ns = 4.22

[[timing.clock]]
name = "ing_clk"
uncertainty_ns = [0.01, 0.04]
period_ns = 2.11

[[timing.clock]]
name = "egr_clk"
uncertainty_ns = [0.01, 0.04]
period_ns = 2.31

[[timing.clock]]
name = "egr_div"
uncertainty_ns = [0.01, 0.04]
period_ns = 4.22

[[timing.clock]]
name = "rb_clk"
uncertainty_ns = [0.01, 0.04]
period_ns = 2.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.01, 0.04]
period_ns = 4.22

[[timing.port]]
name = "*"
input_pct = [2, 30]
output_pct = [0, 30]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[crossing]]
scheme = "synchroniser"
from = ["ing_rst_n", "egr_rst_n", "rb_rst_n"]
reason = "each domain's reset is asserted asynchronously from outside the block"
