# ==============================================================================
# route_access.tcl : pins that the detailed router found without access
# ==============================================================================

# The detailed router of an ECO round on a routed database can stop on a pin
# without an access point (DRT-1231), often on a net that the round did not
# touch. Given the router's log, returns the signal pins of each such pin's
# cell (a clock pin only where it is the blocked pin itself), whose nets are
# then routed again.
proc pins_without_access {text} {
  set block [ord::get_db_block]
  set found {}
  foreach {whole pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
    set split [string last / $pin]
    set name  [string range $pin 0 [expr {$split - 1}]]
    set inst  [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $name]]
    }
    if {$inst eq "NULL"} {
      error "eco: no instance for pin $pin"
    }
    set pin_name [string range $pin [expr {$split + 1}] end]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$net getSigType] ne "CLOCK" || [[$iterm getMTerm] getName] eq $pin_name} {
        lappend found $iterm
      }
    }
  }
  return $found
}
