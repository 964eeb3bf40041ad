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

# clock branches below the gates, then the top tree to the gates and stand-ins only,
# which leaves the branches as they are built
source [file join [file dirname [info script]] clock_branches.tcl]
set ::env(CTS_ARGS) [list -clk_nets {core_clk cfg_clk} -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -buf_list $::env(CTS_BUF_LIST) \
  -root_buf $::env(CTS_ROOT_BUF) -tree_buf $::env(CTS_TREE_BUF) -sink_clustering_buffer $::env(CTS_SINK_BUF) \
  -dont_use_dummy_load]
