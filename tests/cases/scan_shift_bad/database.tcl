# ----------------------------------------------------------------------------
# database.tcl : unplaced database of the scan case netlist
# ----------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_verilog [file dirname [info script]]/netlist.v
link_design scan_case
write_db $::env(DATABASE)
