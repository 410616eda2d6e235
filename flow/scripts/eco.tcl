# ECO on the routed database: clock fanout, clock slew, slew, capacitance,
# fanout, setup and hold repaired against the extracted parasitics, then
# every signal net routed again in its guides, except the clock nets that
# the repairs left alone.

source flow/scripts/eco_load.tcl
read_spef -corner slow $::env(OBJECTS_DIR)/eco_before_slow.spef
read_spef -corner fast $::env(OBJECTS_DIR)/eco_before_fast.spef
source flow/scripts/eco_procs.tcl

source flow/scripts/layer_adjust.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/5_4_eco.rpt a]

# The cells as routed, to find what the repairs change
set routed [placed_cells]

# Fill cells go, decap cells stay until a new or resized cell needs their
# room.
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}
global_route -start_incremental

# A buffer of the given cell at the centre of the loads, driving them
proc buffer_loads {buffer loads} {
  set pins {}
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    lassign [$iterm getAvgXY] ok x y
    incr sum_x $x
    incr sum_y $y
  }
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set x [expr {double($sum_x) / [llength $loads] / $units}]
  set y [expr {double($sum_y) / [llength $loads] / $units}]
  insert_buffer -buffer_cell $buffer -load_pins $pins -location [list $x $y] \
    -buffer_name eco_clkbuf -net_name eco_clknet
}

# clock fanout
# The tree builder leaves a few buffers over the kit's fanout limit of 8.
# Their sinks are split by position into groups of at most 8, each behind
# a buffer like the driver's, placed at the group's centre.
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets $net
  }
}
foreach net $clock_nets {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] <= 8} {
    continue
  }
  set sorted [lsort -command {apply {{a b} {
    expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}
  }}} $loads]
  set buffer [[$driver getMaster] getName]
  if {![string match sg13g2_buf_* $buffer]} {
    set buffer sg13g2_buf_16
  }
  set groups [expr {([llength $sorted] + 7) / 8}]
  set size [expr {([llength $sorted] + $groups - 1) / $groups}]
  for {set first 0} {$first < [llength $sorted]} {incr first $size} {
    buffer_loads $buffer [lrange $sorted $first [expr {$first + $size - 1}]]
  }
  puts $report "clock net [$net getName]: [llength $loads] sinks split over $groups buffers"
}

# clock slew
# A few tree nets drive register clock pins 500 um from their driver, and
# those pins see slow edges (typical-corner limit 150 ps, about 170 ps at the
# slow corner). On such a net the loads over 150 um away get a buffer of
# their own at their centre.
set reach_limit [expr {150 * [$block getDbUnitsPerMicron]}]
foreach net $clock_nets {
  set driver ""
  set slow_pins 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal] && ([[[$iterm getInst] getMaster] isSequential]
                                         || [[[$iterm getInst] getMaster] isBlock])} {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {[get_property $pin slew_max] > 0.17} {
        incr slow_pins
      }
    }
  }
  if {$driver eq "" || $slow_pins == 0} {
    continue
  }
  lassign [$driver getAvgXY] ok driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] ok x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $reach_limit} {
      lappend far $iterm
    }
  }
  if {[llength $far] == 0} {
    puts $report "clock net [$net getName]: $slow_pins slow clock pins, none far from the driver"
    continue
  }
  buffer_loads sg13g2_buf_16 $far
  puts $report "clock net [$net getName]: $slow_pins slow clock pins, [llength $far] far loads behind a buffer"
}

# slew, capacitance and fanout, then setup and hold
# A new net has no parasitics until it is routed, so the repairs size its
# driver against its pins alone. A sg13g2_buf_1 chosen that way for a
# fanout split of the BIST port-B net drove 0.38 pF once routed, in 1.8 ns,
# and setup fell to -1.80 ns, so the two smallest buffers are left out.
# Every net is routed again afterwards, which took the worst fast-corner
# hold from +0.062 to -0.012 ns, hence the margin.
# The next run, with those two left out, split the same net with a
# sg13g2_dlygate4sd3_1, which the repairs also take for a buffer: 2.4 ns
# into 0.39 pF, and setup fell to -2.12 ns. Delay cells are therefore left
# out too until hold is repaired, and each new buffer is then sized for its
# load with the wire estimated from the pins' bounding box.
set_dont_use {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate*}
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05 -repair_tns 100
size_new_buffers $routed $report
unset_dont_use {sg13g2_dlygate*}
repair_timing -hold -hold_margin 0.1

# New and resized cells legalised around the unchanged ones, with decap
# cells taken out around them for room
legalise_changed $routed $report
check_placement

# New wires for every net on a new, resized or moved cell
set touched [changed_cells $routed]
set rerouted [nets_of $touched]
destroy_wires $rerouted
puts $report "cells new, resized or moved: [llength $touched]; nets rerouted: [dict size $rerouted]"
flush $report

global_route -end_incremental

# Diodes for the new nets go in from the global route, which saves a second
# detailed route in most runs. Every other cell is locked, so the diodes
# take the fill cells' old sites and no routed cell moves.
set known [add_known $routed $touched]
set diodes [place_diodes $known]
set known [add_known $known $diodes]
puts $report "diodes before routing: [llength $diodes]"

# An incremental route of the new nets alone stopped twice with DRT-1231,
# on a new clock buffer and then on an unchanged flop next to a new cell.
# So every signal wire goes and the whole design is routed again in the
# guides that it has, which the flow's own route passed clean.
# The clock nets that the ECO did not touch keep their wires: routed again,
# they moved hold at the fast corner by up to 0.1 ns (-0.013 ns on two scan
# inputs after a hold margin of 0.1 ns). Should the route stop on a pin
# without access, the clock wires go too and the design is routed whole.
set untouched_clocks [dict create]
foreach net $clock_nets {
  if {![dict exists $rerouted [$net getName]]} {
    dict set untouched_clocks [$net getName] 1
  }
}
destroy_signal_wires $untouched_clocks
puts $report "clock nets keeping their wires: [dict size $untouched_clocks]"
flush $report
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -drc_report_iter_step 5 -verbose 1]
if {[catch {detailed_route {*}$route_args} message]} {
  puts $report "route with the clock wires kept stopped ($message); routing whole again"
  flush $report
  destroy_signal_wires
  detailed_route {*}$route_args
}

# Diodes still needed on the routed nets, routed incrementally. If that
# route stops on a pin without access, the design is routed whole again.
if {[check_antennas]} {
  set diodes [place_diodes $known]
  puts $report "diodes after routing: [llength $diodes]; nets cleared over them: [clear_wires_over $diodes 300]"
  flush $report
  if {[catch {detailed_route {*}$route_args} message]} {
    puts $report "incremental route after antenna repair stopped ($message); routing whole again"
    flush $report
    destroy_signal_wires
    detailed_route {*}$route_args
  }
}
write_routed $report $::env(REPORTS_DIR)/5_4_eco_antennas.log
