# Scan flops and their shift enable

# Every flop takes its scan twin here, before the power grid: scan_replace
# stops on IHP once the grid is built.
scan_replace

# The shift enable is the net on the clock gates' test pins (scan_en AND
# test_mode in the RTL). Scan inputs stay open until stitching.
set block [ord::get_db_block]
set shift_enable {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend shift_enable [[$inst findITerm SCE] getNet]
  }
}
set shift_enable [lsort -unique $shift_enable]
if {[llength $shift_enable] != 1} {
  utl::error FLW 901 "the clock gates' test pins are on [llength $shift_enable] nets, not one"
}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    [$inst findITerm SCE] connect $shift_enable
  }
}
puts "scan flops on [[lindex $shift_enable 0] getName]: [llength [[lindex $shift_enable 0] getITerms]] pins"

