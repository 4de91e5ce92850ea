set level $::env(LEVEL)
set stage $::env(STAGE)
read_db build/$level/$stage.odb

# Cells without signal pins (taps, end caps, fill) carry no logic, so they stay out of the netlist.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(NETLIST)
puts "netlist: $level $stage, [llength $physical] masters without signal pins left out"
