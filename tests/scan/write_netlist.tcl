# Netlist of a placed layout, read from its DEF with the platform's LEFs
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(LAYOUT_DEF)

# Physical cells have no function and no model
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)
