# ----------------------------------------------------------------------------
# synth.ys : both levels of the small hierarchy
# ----------------------------------------------------------------------------

read_verilog tests/cases/flat_timing_bad/hierarchy.v
hierarchy -top flat_top
synth -top flat_top
dfflibmap -liberty /opt/orfs/flow/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib -dont_use DFFHQx4*
abc -liberty build/checks/flat/SIMPLE.lib -liberty build/checks/flat/INVBUF.lib -liberty build/checks/flat/AO.lib -liberty build/checks/flat/OA.lib
opt_clean
hilomap -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L

select flat_lane
write_verilog -noattr -selected build/checks/flat/flat_lane.v
select -clear
select flat_top
write_verilog -noattr -selected build/checks/flat/flat_top.v
