# The tree builder puts SRAM clock pins on a macro tree of their own, which
# then runs well ahead of the registers. They are taken off here and hung on
# the register tree once it is built.
set ::macro_clock_pins {}
set srams [expr {[info exists ::env(MACRO_NAMES)] ? $::env(MACRO_NAMES) : {}}]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ni $srams} {
    continue
  }
  foreach pin $::env(MACRO_CLOCK_PINS) {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend ::macro_clock_pins [list [$inst getName] $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
utl::info FLW 960 "[llength $::macro_clock_pins] macro clock pins taken off the clock net"
