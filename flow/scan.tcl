# scan flops with reset

# scan_replace crashes on ihp once the power grid exists, so it runs here
scan_replace

# until the chains are stitched after placement, each scan enable is joined to
# scan_en and each scan input to its own flop's output. every scan pin is then
# timed in both modes, and stitching only moves the scan inputs
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SCD]
  if {$scan_input eq "NULL" || [$scan_input getNet] ne "NULL"} {
    continue
  }
  [$inst findITerm SCE] connect $scan_enable
  $scan_input connect [[$inst findITerm Q] getNet]
}

# test controls left free

# the resizer leaves a net held by case analysis unbuffered, and scan_en then
# drives every flop and clock gate with one wire. the flow therefore drops the
# functional case analysis on the test controls, which sign-off applies per mode
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
