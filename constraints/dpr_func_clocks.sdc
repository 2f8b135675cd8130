# -----------------------------------------------------------------------------
# dpr_func_clocks.sdc
# Functional clocks of the deparser
# -----------------------------------------------------------------------------

# core_clk, 1.1 GHz
create_clock -name core_clk -period 909 -waveform {0 454.5} [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# cfg_clk, 250 MHz
create_clock -name cfg_clk -period 4000 -waveform {0 2000} [get_ports cfg_clk]
set_clock_uncertainty -setup 120 [get_clocks cfg_clk]
set_clock_uncertainty -hold  8   [get_clocks cfg_clk]
