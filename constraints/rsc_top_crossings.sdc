# Crossings between clk and reg_clk

# The register bridge hands requests and answers over with a four-phase handshake through
# synchronizers, and its data is held while the other side samples it. Each crossing is
# bounded to one core cycle and has no hold check.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
