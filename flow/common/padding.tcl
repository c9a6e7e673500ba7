# ----------------------------------------------------------------------------
# padding.tcl : one-site padding of scan flops and wide cells
# ----------------------------------------------------------------------------

# Scan flops and every core cell with five or more signal pins
set padded_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![$master isCore]} {
      continue
    }
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    set name [$master getName]
    if {$signal_pins >= $padding_min_pins || [string match SDFH* $name]} {
      lappend padded_masters $name
    }
  }
}

set_placement_padding -masters $padded_masters -left $padding_sites -right $padding_sites
