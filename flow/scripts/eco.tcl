# ECO on the routed database: clock fanout, clock slew, slew, capacitance,
# fanout, setup and hold repaired against the extracted parasitics, then
# every signal net routed again in its guides, except the clock nets that
# the repairs left alone.

source flow/scripts/eco_load.tcl
read_spef -corner slow $::env(OBJECTS_DIR)/eco_before_slow.spef
read_spef -corner fast $::env(OBJECTS_DIR)/eco_before_fast.spef

source flow/scripts/layer_adjust.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/5_4_eco.rpt a]
set ::eco_report $report

# The cells as routed, to find what the repairs change
set routed [dict create]
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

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

# New buffers of the repairs, sized for an estimated routed load: the pins'
# capacitance and the bounding box of the net at the platform's signal wire
# capacitance (0.173 fF/um), times 1.5 for a Steiner tree's length over
# the box's half perimeter. Loads up to 0.08 pF take sg13g2_buf_4, up to
# 0.2 pF sg13g2_buf_8, and larger ones sg13g2_buf_16.
proc size_new_buffers {routed} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set resized 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $routed [$inst getName]] || ![string match sg13g2_buf_* $master]} {
      continue
    }
    set output [$inst findITerm X]
    set net [$output getNet]
    if {$net eq "NULL"} {
      continue
    }
    set pin_cap 0.0
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] ok x y
      lappend xs $x
      lappend ys $y
      if {[$iterm isInputSignal]} {
        set port [lindex [get_lib_pins [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]] 0]
        set pin_cap [expr {$pin_cap + [get_property $port capacitance]}]
      }
    }
    set box [expr {(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])
                    + ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double($units)}]
    set load [expr {$pin_cap + 1.5 * $box * 0.173e-3}]
    if {$load > 0.2} {
      set wanted sg13g2_buf_16
    } elseif {$load > 0.08} {
      set wanted sg13g2_buf_8
    } else {
      set wanted sg13g2_buf_4
    }
    scan $master sg13g2_buf_%d size
    scan $wanted sg13g2_buf_%d wanted_size
    if {$wanted_size > $size} {
      replace_cell [$inst getName] $wanted
      incr resized
      puts $::eco_report [format "new buffer %s: %s to %s, load %.3f pF estimated" [$inst getName] $master $wanted $load]
    }
  }
  puts $::eco_report "new buffers sized up for their load: $resized"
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
size_new_buffers $routed
unset_dont_use {sg13g2_dlygate*}
repair_timing -hold -hold_margin 0.1

# Decap cells near a new or resized cell are removed to give the legaliser
# room: 10 um either side and one row above and below. Inserted buffers sit
# where insert_buffer put them, off the row grid, so the window is a box.
# Where the logic alone fills that box, legalisation fails (DPL-0036 on a
# sg13g2_buf_16), so the box grows to 30 and then 80 um and three rows.
proc free_room {changed reach_um rows} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set reach [expr {int($reach_um * $units)}]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set boxes {}
  foreach inst $changed {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $rows * $row_height}] \
                        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $rows * $row_height}]]
  }
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_decap_* [[$inst getMaster] getName]]} {
      continue
    }
    set decap_box [$inst getBBox]
    foreach box $boxes {
      lassign $box low_x low_y high_x high_y
      if {[$decap_box xMax] > $low_x && [$decap_box xMin] < $high_x
          && [$decap_box yMax] > $low_y && [$decap_box yMin] < $high_y} {
        odb::dbInst_destroy $inst
        incr removed
        break
      }
    }
  }
  return $removed
}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $routed $name] || [lindex [dict get $routed $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}

# Unchanged cells stay where they are while the new and resized ones are
# legalised around them.
foreach {reach_um rows} {10 1 30 3 80 3} {
  puts $report "decap cells removed for room within $reach_um um and $rows rows: [free_room $changed $reach_um $rows]"
  flush $report
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $routed $name]
        && [dict get $routed $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set failed [catch {detailed_placement} message]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {!$failed} {
    break
  }
  puts $report "legalisation failed ($message)"
}
if {$failed} {
  error "ECO legalisation failed"
}
check_placement

# New wires for every net on a new, resized or moved cell
set touched {}
set rerouted [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed $name]
      && [dict get $routed $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  lappend touched $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    dict set rerouted [$net getName] $net
  }
}
dict for {name net} $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts $report "cells new, resized or moved: [llength $touched]; nets rerouted: [dict size $rerouted]"

# Nets routed on Metal1 and Metal2 over the place where a diode now sits
# lose their wires. Left in place, they can cover every access point of its
# pin, and the router stops with DRT-1231. Their global routes stay, so the
# router lays them again inside the same guides.
proc clear_wires_over {insts} {
  set margin 300
  set boxes {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  set low_layers {Metal1 Metal2}
  set decoder [odb::dbWireDecoder]
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    $decoder begin $wire
    set layer ""
    set previous ""
    set hit 0
    while {!$hit} {
      set opcode [$decoder next]
      if {$opcode == $odb::dbWireDecoder_END_DECODE} {
        break
      }
      if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION
          || $opcode == $odb::dbWireDecoder_SHORT} {
        set layer [[$decoder getLayer] getName]
        set previous ""
        continue
      }
      if {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
        set below $layer
        set layer [[$decoder getLayer] getName]
        if {$previous ne "" && ($below in $low_layers || $layer in $low_layers)} {
          set hit [touches_box $boxes {*}$previous {*}$previous]
        }
        continue
      }
      if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
        set point [lrange [$decoder getPoint] 0 1]
        if {$previous eq ""} {
          set previous $point
        }
        if {$layer in $low_layers} {
          set hit [touches_box $boxes {*}$previous {*}$point]
        }
        set previous $point
      }
    }
    if {$hit} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  return $cleared
}

proc touches_box {boxes ax ay bx by} {
  set x0 [expr {min($ax, $bx)}]
  set x1 [expr {max($ax, $bx)}]
  set y0 [expr {min($ay, $by)}]
  set y1 [expr {max($ay, $by)}]
  foreach box $boxes {
    lassign $box box_x0 box_y0 box_x1 box_y1
    if {$x1 >= $box_x0 && $x0 <= $box_x1 && $y1 >= $box_y0 && $y0 <= $box_y1} {
      return 1
    }
  }
  return 0
}

flush $report

global_route -end_incremental

# Diodes for the new nets go in from the global route, which saves a second
# detailed route in most runs. Every other cell is locked, so the diodes
# take the fill cells' old sites and no routed cell moves.
proc lock_placed {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}
proc unlock {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
# Instances that the routed database did not have, nor the repairs above
proc new_instances {known} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $known [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}
proc add_known {known insts} {
  foreach inst $insts {
    dict set known [$inst getName] 1
  }
  return $known
}

set known [add_known $routed $touched]
set locked [lock_placed]
repair_antennas
unlock $locked
check_placement
set diodes [new_instances $known]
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
proc destroy_signal_wires {{keep {}}} {
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    if {[$net getSigType] eq "CLOCK" && [dict exists $keep [$net getName]]} {
      continue
    }
    odb::dbWire_destroy $wire
  }
}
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
  set locked [lock_placed]
  repair_antennas
  unlock $locked
  check_placement
  set diodes [new_instances $known]
  puts $report "diodes after routing: [llength $diodes]; nets cleared over them: [clear_wires_over $diodes]"
  flush $report
  if {[catch {detailed_route {*}$route_args} message]} {
    puts $report "incremental route after antenna repair stopped ($message); routing whole again"
    flush $report
    destroy_signal_wires
    detailed_route {*}$route_args
  }
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
if {![design_is_routed]} {
  error "ECO left unrouted nets"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
close $report

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
