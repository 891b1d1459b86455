# CORE CLOCK
# The 1 GHz grade. Times are in ps and loads in fF, the units of the ASAP7
# libraries. Port budgets stay in ps as at 850 MHz, because the neighbours'
# delays do not scale with the clock.
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# FABRIC CLOCK
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# MODE
# Functional mode holds scan shift off, which selects the functional data of
# every scan flop and lets the clock gates follow their functional enables.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The SRAM has a typical view only, so its delays and its setup and hold
# checks get twice the margin: -cell_delay scales its clock-to-output arcs,
# -cell_check the setup and hold times at its input pins.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram_256x128]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# ESTIMATE STREAM
set est_inputs [get_ports est_* -filter "direction == input"]
set_input_delay {*}$core -max 470 $est_inputs
set_input_delay {*}$core -min 0 $est_inputs
set_output_delay {*}$core -max 470 [get_ports est_ready]
set_output_delay {*}$core -min 0 [get_ports est_ready]

# REPORT STREAM
set_input_delay {*}$core -max 530 [get_ports rpt_ready]
set_input_delay {*}$core -min 0 [get_ports rpt_ready]
set rpt_outputs [get_ports rpt_* -filter "direction == output"]
set_output_delay {*}$core -max 530 $rpt_outputs
set_output_delay {*}$core -min 0 $rpt_outputs

# AHB-LITE SLAVE
set ahb_inputs [get_ports ahb_* -filter "direction == input"]
set_input_delay {*}$fabric -max 1250 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set ahb_outputs [get_ports ahb_* -filter "direction == output"]
set_output_delay {*}$fabric -max 1250 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# SCAN PORTS
# The chains carry no functional data, but their ends keep the budget of
# any other port: 40% of the core clock's period.
set_input_delay {*}$core -max [expr {0.4 * 1000}] [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max [expr {0.4 * 1000}] [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# RESETS
# Both resets are asynchronous at the pins and enter only their two-stage
# reset synchronizers. Their paths are bounded by one core period, the
# shorter of the two clocks, and hold is not checked against a pin that no
# clock launches.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]

# CROSSINGS BETWEEN HCLK AND CLK
# The clocks are asynchronous. Every path between them ends at a synchronizer
# or at a holding register that a synchronized request loads, so it is bounded
# by one core period in both directions instead of timed to an edge, and it
# has no hold relation.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
