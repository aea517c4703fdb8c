kind = "block"
kit = "asap7"
cells = 25000

[timing]
max_delay_ns = 2.8

[[timing.clock]]
name = "line_clk"
uncertainty_ns = [0.01, 0.04]
period_ns = 1.4

[[timing.clock]]
name = "csr_clk"
uncertainty_ns = [0.01, 0.04]
period_ns = 2.0

[[timing.clock]]
name = "half_clk"
uncertainty_ns = [0.01, 0.04]
period_ns = 2.8

[[timing.clock]]
name = "meta_clk"
modes = ["full_rate"]
uncertainty_ns = [0.01, 0.04]
period_ns = 1.4

[[timing.clock]]
name = "meta_clk"
modes = ["half_rate"]
uncertainty_ns = [0.01, 0.04]
period_ns = 2.8

[[timing.clock]]
name = "*"
uncertainty_ns = [0.01, 0.04]
period_ns = 2.8

[[timing.port]]
name = "*"
input_pct = [2, 30]
output_pct = [0, 30]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[crossing]]
scheme = "synchroniser"
from = ["line_rst_n", "meta_rst_n", "csr_rst_n"]
reason = "each domain's reset is asserted asynchronously from outside the block"
