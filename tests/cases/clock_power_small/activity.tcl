# Densities are transitions per ns: clk at 850 MHz, hclk at 400 MHz, and the
# gate open for one cycle in four.
set_cmd_units -time ns
set clock_pins {u_clk_root/A u_clk_root/Y u_gate/CLK u_clk_leaf/A u_clk_leaf/Y r2/CLK}
set_power_activity -pins [get_pins $clock_pins] -density 1.7 -duty 0.5
set_power_activity -pins [get_pins {u_gate/GCLK u_gated_leaf/A u_gated_leaf/Y r0/CLK r1/CLK}] -density 0.425 -duty 0.125
set_power_activity -pins [get_pins {u_gate/ENA}] -density 0.2 -duty 0.25
set_power_activity -pins [get_pins {u_gate/SE}] -density 0.0 -duty 0.0
set_power_activity -pins [get_pins {u_hclk_root/A u_hclk_root/Y u_latch/CLK r3/CLK}] -density 0.8 -duty 0.5
set data_pins {r0/D r0/QN r1/D r1/QN r2/D r2/QN u_latch/D u_latch/Q r3/D r3/QN}
set_power_activity -pins [get_pins $data_pins] -density 0.05 -duty 0.5
