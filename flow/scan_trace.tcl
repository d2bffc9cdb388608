# a net that a functional port drives through gates, as a reset synchronizer's clear is
proc from_port {net depth} {
  if {$net eq "NULL" || $depth > 12} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    return [expr {![string match "scan_*" [$bterm getName]]}]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      continue
    }
    set driver [$iterm getInst]
    if {[regexp {DFF|SDF} [[$driver getMaster] getName]]} {
      return 0
    }
    foreach input [$driver getITerms] {
      if {[$input getIoType] eq "INPUT" && [from_port [$input getNet] [expr {$depth + 1}]]} {
        return 1
      }
    }
  }
  return 0
}
