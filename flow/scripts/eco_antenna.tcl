# Antenna stage after the ECO rounds: diodes for the nets that the second
# round's routed database still breaks the antenna rule on, each round
# routed incrementally, and the design routed whole if that route stops
# on a pin without access.
#
# The second round checks the antenna rule once after its route, places
# diodes and routes again, and that route can leave a net over the limit:
# in the flow of 082430b, u_core/net7777 read a cumulative Metal4 ratio of
# 202.99 against 200 after the repair of four others. A round here places
# diodes for what is left, and the rounds go on until check_antennas finds
# nothing, up to three. A net that is still over the limit then is written
# in the report, and sign-off's antenna check fails on it.

source flow/scripts/eco_load.tcl
source flow/scripts/eco_procs.tcl
source flow/scripts/layer_adjust.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/5_6_eco_antenna.rpt w]

foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}
global_route -start_incremental
global_route -end_incremental

set known [add_known {} [$block getInsts]]
set route_args [list -output_drc $::env(REPORTS_DIR)/5_6_eco_antenna_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -drc_report_iter_step 5 -verbose 1]
for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas -report_file $::env(REPORTS_DIR)/5_6_eco_antenna_$round.log]
  puts $report "round $round: nets over the antenna limit: $violations"
  flush $report
  if {$violations == 0} {
    break
  }
  set diodes [place_diodes $known]
  set known [add_known $known $diodes]
  puts $report "round $round: diodes [llength $diodes]; nets cleared over them: [clear_wires_over $diodes 300]"
  flush $report
  if {[catch {detailed_route {*}$route_args} message]} {
    puts $report "round $round: incremental route stopped ($message); routing whole again"
    flush $report
    destroy_signal_wires
    detailed_route {*}$route_args
  }
}
set violations [check_antennas -report_file $::env(REPORTS_DIR)/5_6_eco_antenna.log]
puts $report "left: nets over the antenna limit: $violations"
write_routed $report $::env(REPORTS_DIR)/5_6_eco_antenna.log
