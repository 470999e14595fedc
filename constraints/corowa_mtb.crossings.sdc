# The register port's handshakes are the only paths between the clocks. Each is bounded at about one
# core period, so that the synchronizers see the value within a cycle, and its hold check is dropped.
set_max_delay -ignore_clock_latency 900 -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
# the same bound the other way
set_max_delay -ignore_clock_latency 900 -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]

# The resets are asserted asynchronously and released through reset_sync in each domain, so only
# the wire to the synchronizers is bounded, and it has no hold check.
set_max_delay -ignore_clock_latency 900 -from [get_ports {rst_core_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]
