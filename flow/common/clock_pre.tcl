# Before the clock tree

# Pad the placement rules' cells for the tree's and the repair's legalization
source $::env(RFI_FLOW_DIR)/common/rules.tcl

# Take the macros' clock pins off their nets, so that the tree builder makes no
# separate macro tree: it clocked the SRAMs 0.5 ns after the registers' mean at the
# slow corner. clock_post.tcl hangs each pin on the register tree again.
set ::rfi_macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && [$pin isInputSignal] && [$net getSigType] eq "CLOCK"} {
      lappend ::rfi_macro_clocks [list [$inst getName] [[$pin getMTerm] getName] [$net getName] 0]
      $pin disconnect
    }
  }
}
puts "Clock pins taken off the tree: [llength $::rfi_macro_clocks]"
