# scan chains
source [file join [file dirname [info script]] scan_chains.tcl]
orfs_write_db $::env(RESULTS_DIR)/4_0_scan.odb

# the memory clock pins leave core_clk here and go on a branch of their own once
# the tree is built, so that the tree builder does not balance them with the flops
set ::memory_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm A_CLK]
    lappend ::memory_clock_pins $pin
    $pin disconnect
  }
}
utl::info FLW 930 "[llength $::memory_clock_pins] memory clock pins held out of the tree"
