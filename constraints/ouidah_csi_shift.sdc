# TESTER CLOCK
# One tester clock drives both clock ports in phase at 100 MHz, so clk and
# hclk are timed together. Times are in ps and loads in fF.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# MODE
# Scan shift: every scan flop takes its scan input and every clock gate is
# held open by its test enable.
set_case_analysis 1 [get_ports scan_en]

# The tester holds both resets released while it shifts.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports hresetn]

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

# Every port has 40% of the tester period outside the block, counted from the
# mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]
set outside [expr {0.4 * 10000}]

# SCAN PORTS
set_input_delay {*}$core -max $outside [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max $outside [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# CORE PORTS
set core_inputs [get_ports {est_* rpt_*} -filter "direction == input"]
set_input_delay {*}$core -max $outside $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set core_outputs [get_ports {est_* rpt_*} -filter "direction == output"]
set_output_delay {*}$core -max $outside $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# FABRIC PORTS
set ahb_inputs [get_ports ahb_* -filter "direction == input"]
set_input_delay {*}$fabric -max $outside $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set ahb_outputs [get_ports ahb_* -filter "direction == output"]
set_output_delay {*}$fabric -max $outside $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# CROSSINGS BETWEEN HCLK AND CLK
# Hold is not checked between the two clocks at a scan flop's D pin in shift.
# Proof: scan_en is held at 1 here, and every flop of the netlist after scan
# insertion is a scan flop whose SE pin is on the scan_en net, so each one
# loads its SI pin and the value at its D pin is never stored in this mode.
# The Liberty gives the D pin a hold arc without a condition on SE, so it
# would otherwise be timed, and because the two trees share no cell such a
# path carries the whole difference of their insertions with both derates
# (about 80 ps at FF in release 1.1). Scan paths between the clocks end at SI
# pins and lockup latches, and clock gates, lockup latches and SRAM pins keep
# every check. Capture is not this mode: the integration notes give its
# clocking. Before scan insertion the netlist has no scan flop, and the
# exception is left out.
set scan_flops [get_cells -quiet -filter "ref_name =~ SDF*"]
if { [llength $scan_flops] > 0 } {
  foreach { launch capture } { hclk clk clk hclk } {
    set capture_registers [all_registers -clock $capture -cells]
    set capture_pins [get_pins -quiet -of_objects $capture_registers -filter "lib_pin_name == D"]
    set capture_flops [get_cells -quiet -of_objects $capture_pins -filter "ref_name =~ SDF*"]
    set_false_path -hold -from [get_clocks $launch] -to [get_pins -of_objects $capture_flops -filter "lib_pin_name == D"]
  }
}
