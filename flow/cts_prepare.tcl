# Before the clock tree (PRE_CTS_TCL)

source $::env(FLOW_DIR)/scan_stitch.tcl

# SRAM clock pins off the tree
# The tree builder would balance the macros with the registers, and it
# ignores set_clock_latency. We take their clock pins off the clock net here
# and hang them on an earlier point of the finished tree.
set block [ord::get_db_block]
set clock_net [[$block findBTerm $::env(CLOCK_PORT)] getNet]
set ::sram_clock_pins {}
foreach pin [$clock_net getITerms] {
  if {[[[$pin getInst] getMaster] isBlock]} {
    lappend ::sram_clock_pins $pin
    $pin disconnect
  }
}
utl::info FLW 911 "[llength $::sram_clock_pins] SRAM clock pins taken off [$clock_net getName] until the tree is built."
