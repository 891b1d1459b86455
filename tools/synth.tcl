# ARGUMENTS
set out_dir [lindex $argv 0]
set sdc [lindex $argv 1]
set sources [lrange $argv 2 end]
file mkdir $out_dir

# LIBRARIES AT SS, 0.63 V, 100 C
# RVT is named first and sets the time unit. LVT and SLVT cells are offered
# for late logic. The SRAM's library comes last, since its unit is the ns.
set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    foreach group {SIMPLE AO OA} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
    }
}
read_liberty $lib_dir/fakeram_256x128.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
flow_source $platform/setRC.tcl

# CELLS
# Fractional drives are barred as in the platform. Flops without a scan twin
# (DFFHQx4, DFFLQx4, the asynchronous DFFASRHQN) would block scan insertion,
# and scan flops are swapped in during layout. No latch is wanted, and no clock
# gate is inferred: the RTL instantiates its own ICGx4 cells.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*
    SDF*_ASAP7_75t_* DHL*_ASAP7_75t_* DLL*_ASAP7_75t_*
}
set_thread_count 4

# DESIGN
# LANES in the environment, when set, overrides the top's lane count.
set parameters {}
if {[info exists env(LANES)] && $env(LANES) ne ""} {
    lappend parameters -parameter LANES=$env(LANES)
}
read_rtl -top ouidah_csi {*}$parameters {*}$sources
set_reset_inputs {rst_n hresetn}

# Registers keep their names, polarity and count, so that the netlist pairs
# register by register with the RTL in the equivalence checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc

# LAYOUT ALLOWANCES
# The full adder FAx1 comes in one drive only, so layout repair cannot size
# up the chains of it that products are built from. Chains that synthesis
# took as met at 1 GHz ended up to 134 ps short after global routing, so its
# delay is counted 40% longer here, and adders stay where sums have slack.
set_timing_derate -late -cell_delay 1.4 [get_lib_cells */FAx1_ASAP7_75t_*]
# The tree clocks each clock gate about 100 ps before its registers, and the
# core branch gate about 250 ps before, so enables are built for that.
set_clock_latency -100 [get_pins -hierarchical *_gate.u_cell/CLK]
set_clock_latency -100 [get_pins -hierarchical *u_icg*.u_cell/CLK]
set_clock_latency -250 [get_pins u_core_branch_gate.u_cell/CLK]

synthesize -effort max -stages $out_dir/stages
write_netlist $out_dir/ouidah_csi.v

# REPORTS
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_self_check > $out_dir/self_check.txt
