# ----------------------------------------------------------------------------
# synth_blackbox.tcl : parameter-free instances of hardened partitions
# ----------------------------------------------------------------------------

# The SystemVerilog reader writes every parameter, local ones too, onto the
# instances of a black-boxed partition. Its hardened views take none, so
# they are dropped to keep the netlist readable by the back-end tools.
foreach partition $::env(SYNTH_BLACKBOXES) {
  set cells [tee -q -s result.string dump t:$partition]
  set names {}
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} $cells] {
    lappend names $name
  }
  foreach name [lsort -unique $names] {
    setparam -unset $name t:$partition
  }
}
