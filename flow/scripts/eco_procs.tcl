# Procedures of the two ECO rounds

# The cells of the database by name: master and location
proc placed_cells {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $cells
}

# Cells that are new, resized or moved since the given placement
proc changed_cells {routed} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $routed $name]
        || [dict get $routed $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      lappend changed $inst
    }
  }
  return $changed
}

# New buffers of the repairs, sized for an estimated routed load: the pins'
# capacitance and the bounding box of the net at the platform's signal wire
# capacitance (0.173 fF/um), times 1.5 for a Steiner tree's length over
# the box's half perimeter. Loads up to 0.08 pF take sg13g2_buf_4, up to
# 0.2 pF sg13g2_buf_8, and larger ones sg13g2_buf_16.
proc size_new_buffers {routed report} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set resized 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $routed [$inst getName]] || ![string match sg13g2_buf_* $master]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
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
      puts $report [format "new buffer %s: %s to %s, load %.3f pF estimated" [$inst getName] $master $wanted $load]
    }
  }
  puts $report "new buffers sized up for their load: $resized"
}

# Decap cells near the given cells are removed to give the legaliser room:
# reach_um either side and the given rows above and below. Inserted buffers
# sit where the repairs put them, off the row grid, so the window is a box.
proc free_room {changed reach_um rows} {
  set block [ord::get_db_block]
  set reach [expr {int($reach_um * [$block getDbUnitsPerMicron])}]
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

# New and resized cells legalised around the unchanged ones, which stay
# where they are. Where the logic alone fills the box around a cell,
# legalisation fails (DPL-0036), so the box grows from 10 um and one row to
# 30 um and then 80 um and three rows.
proc legalise_changed {routed report} {
  set block [ord::get_db_block]
  set changed [changed_cells $routed]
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
    unlock $locked
    if {!$failed} {
      return
    }
    puts $report "legalisation failed ($message)"
  }
  error "ECO legalisation failed"
}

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

# Instances that the given set of names does not hold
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

# Diodes by repair_antennas with every placed cell locked, so that they
# take the fill cells' old sites and no routed cell moves
proc place_diodes {known} {
  set locked [lock_placed]
  repair_antennas
  unlock $locked
  check_placement
  return [new_instances $known]
}

# The routed database with its fill, once every net is routed
proc write_routed {report antenna_log} {
  check_antennas -report_file $antenna_log
  if {![design_is_routed]} {
    error "ECO left unrouted nets"
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  close $report
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
}

# The signal nets on the given cells
proc nets_of {insts} {
  set nets [dict create]
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}

proc destroy_wires {nets} {
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# Every signal wire, except those of the clock nets named in keep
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

# Nets routed on Metal1 and Metal2 within margin of the given cells lose
# their wires. Left in place, they can cover every access point of a new
# cell's pin, and the router stops with DRT-1231. Their global routes stay,
# so the router lays them again inside the same guides.
proc clear_wires_over {insts margin} {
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
