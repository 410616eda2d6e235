# Macros, keep-out and channel mouths, placed by query from the LEF sizes,
# the halo and the synthesised area

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set halo [lindex $::env(MACRO_PLACE_HALO) 0]
set keepout_side $::env(KEEPOUT_SIDE)

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Macros stand on the 0.48 um site grid, rounded away from their
# neighbours so that no channel falls below a halo.
proc down {value} {
  return [expr {floor($value / 0.48 + 1e-6) * 0.48}]
}

proc up {value} {
  return [expr {ceil($value / 0.48 - 1e-6) * 0.48}]
}

proc place_at {name x y orient} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
}

set ring_master RM_IHPSG13_2P_512x32_c2_bm_bist
set bank_master RM_IHPSG13_1P_256x32_c2_bm_bist
set estimates_master RM_IHPSG13_1P_512x32_c2_bm_bist
set deint_master RM_IHPSG13_1P_512x64_c2_bm_bist
set survivors_master RM_IHPSG13_1P_256x64_c2_bm_bist

set rings [instances_of $ring_master]
set banks [instances_of $bank_master]
set estimates [instances_of $estimates_master]
set deint [instances_of $deint_master]
set survivors [instances_of $survivors_master]
lassign [master_size $ring_master] ring_width ring_height
lassign [master_size $bank_master] bank_width bank_height
lassign [master_size $estimates_master] estimates_width estimates_height
lassign [master_size $deint_master] deint_width deint_height
lassign [master_size $survivors_master] survivors_width survivors_height

proc union_area {boxes} {
  set xs {}
  set ys {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set area 0.0
  foreach xa [lrange $xs 0 end-1] xb [lrange $xs 1 end] {
    foreach ya [lrange $ys 0 end-1] yb [lrange $ys 1 end] {
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x0 <= $xa && $xb <= $x1 && $y0 <= $ya && $yb <= $y1} {
          set area [expr {$area + ($xb - $xa) * ($yb - $ya)}]
          break
        }
      }
    }
  }
  return $area
}

proc with_halo {box halo} {
  lassign $box x0 y0 x1 y1
  set core [[ord::get_db_block] getCoreArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {max($x0 - $halo, [$core xMin] / double($dbu))}] [expr {max($y0 - $halo, [$core yMin] / double($dbu))}] \
               [expr {min($x1 + $halo, [$core xMax] / double($dbu))}] [expr {min($y1 + $halo, [$core yMax] / double($dbu))}]]
}

# Cell areas: the lanes, their ring wrappers and the ADC front end sit
# north of rings 2 and 3, everything else south of them.
set north_area 0.0
set south_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]]} {
    continue
  }
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[regexp {^u_core/u_(lane|ring|adc_capture|adc_fifo|agc)\M} [$inst getName]]} {
    set north_area [expr {$north_area + $area}]
  } else {
    set south_area [expr {$south_area + $area}]
  }
}

# Columns: rings flush with the east edge, one channel apart; the FFT row
# under rings 2 and 3; survivors on the west edge; the deinterleaver centred
# between the survivor memory's halo and the keep-out's.
set ring_x1 [down [expr {$core_x1 - $ring_width}]]
set ring_x0 [down [expr {$ring_x1 - $halo - $ring_width}]]
set bank0_x $ring_x0
set bank1_x [up [expr {$bank0_x + $bank_width + $halo}]]
set estimates_x [up [expr {$bank1_x + $bank_width + $halo}]]
set free_x0 [expr {$core_x0 + $survivors_height + $halo}]
set free_x1 [expr {$core_x1 - $keepout_side - $halo}]
set deint_x [down [expr {($free_x0 + $free_x1 - $deint_width) / 2}]]

# Rows: y_split is the bottom of rings 2 and 3. The FFT row and the survivor
# memory hang one halo under it, so their boxes are kept relative to it.
set hanging [list \
  [list $bank0_x [down [expr {-$halo - $bank_height}]] [expr {$bank0_x + $bank_width}] -$halo] \
  [list $bank1_x [down [expr {-$halo - $bank_height}]] [expr {$bank1_x + $bank_width}] -$halo] \
  [list $estimates_x [down [expr {-$halo - $estimates_height}]] [expr {$estimates_x + $estimates_width}] -$halo] \
  [list $core_x0 [down [expr {-$halo - $survivors_width}]] [expr {$core_x0 + $survivors_height}] -$halo]]
set bottom [list [list $deint_x $core_y0 [expr {$deint_x + $deint_width}] [expr {$core_y0 + $deint_height}]]]

proc south_boxes {hanging bottom y_split} {
  set shifted [lmap box $hanging {
    lassign $box x0 y0 x1 y1
    list $x0 [expr {$y0 + $y_split}] $x1 [expr {$y1 + $y_split}]
  }]
  return [concat $shifted $bottom]
}

# y_split is chosen so that the cells north and south of it see the same
# density over the rows left outside the macros' halos and the keep-out.
set keepout [list [expr {$core_x1 - $keepout_side}] $core_y0 $core_x1 [expr {$core_y0 + $keepout_side}]]
set north_y [down [expr {$core_y1 - $ring_height}]]
set core_width [expr {$core_x1 - $core_x0}]
set trial_split [expr {($core_y0 + $core_y1) / 2}]
set north_boxes [list \
  [list $ring_x0 $north_y [expr {$ring_x0 + $ring_width}] $core_y1] \
  [list $ring_x1 $north_y $core_x1 $core_y1] \
  [list $ring_x0 $trial_split [expr {$ring_x0 + $ring_width}] [expr {$trial_split + $ring_height}]] \
  [list $ring_x1 $trial_split $core_x1 [expr {$trial_split + $ring_height}]]]
set blocked_south [union_area [concat [list $keepout] [lmap box [south_boxes $hanging $bottom $trial_split] {with_halo $box $halo}]]]
set blocked_all [union_area [concat [list $keepout] [lmap box [concat $north_boxes [south_boxes $hanging $bottom $trial_split]] {with_halo $box $halo}]]]
set density [expr {($north_area + $south_area) / ($core_width * ($core_y1 - $core_y0) - $blocked_all)}]
set y_split [up [expr {$core_y0 + ($south_area / $density + $blocked_south) / $core_width}]]
set channel_rows [expr {$north_y - $y_split - $ring_height - 2 * $halo}]
puts [format "cells north %.0f um2, south %.0f um2, density %.3f over the free rows" $north_area $south_area $density]
puts [format "rings 2 and 3 at y %.1f, lane channel rows %.0f um tall" $y_split $channel_rows]

# Rings 0 and 1 on the north edge, pins south into the lane channel; rings 2
# and 3 under it, mirrored so their pins face north into it.
place_at [lindex $rings 1] $ring_x1 $north_y R0
place_at [lindex $rings 0] $ring_x0 $north_y R0
place_at [lindex $rings 2] $ring_x0 $y_split MX
place_at [lindex $rings 3] $ring_x1 $y_split MX

# FFT banks and estimates, pins south into the demodulator; survivors turned
# so the pins face east; deinterleaver pins north.
foreach name [concat $banks $estimates $survivors $deint] spot [south_boxes $hanging $bottom $y_split] \
        orient {R0 R0 R0 R90 MX} {
  place_at $name [lindex $spot 0] [lindex $spot 1] $orient
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# keep-out
# Held for a process monitor and the next revision's ADC: no cells and no
# signal wires. TopMetal1 and TopMetal2 straps may pass over it.
set keepout [list [expr {$core_x1 - $keepout_side}] $core_y0 $core_x1 [expr {$core_y0 + $keepout_side}]]
odb::dbBlockage_create $block {*}[lmap value $keepout {um $value}]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  odb::dbObstruction_create $block [[$db getTech] findLayer $layer] {*}[lmap value $keepout {um $value}]
}

# channel mouths
# Where two macros' halos meet, the channel between them carries only wires.
# A soft blockage one halo deep past each open end keeps the placer from
# filling the mouth, and leaves room for repair buffers.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set bbox [$inst getBBox]
    lappend macro_boxes [lmap value [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] {
      expr {$value / double($dbu)}
    }]
  }
}
set halos [lmap box $macro_boxes {
  lassign $box x0 y0 x1 y1
  list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]
}]

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

set mouths {}
foreach a $macro_boxes {
  foreach b $macro_boxes {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    if {$bx0 >= $ax1 && $bx0 - $ax1 <= 2 * $halo && $ay0 < $by1 && $by0 < $ay1} {
      set y0 [expr {max($ay0, $by0)}]
      set y1 [expr {min($ay1, $by1)}]
      lappend mouths [list $ax1 [expr {$y0 - 2 * $halo}] $bx0 [expr {$y0 - $halo}]]
      lappend mouths [list $ax1 [expr {$y1 + $halo}] $bx0 [expr {$y1 + 2 * $halo}]]
    }
    if {$by0 >= $ay1 && $by0 - $ay1 <= 2 * $halo && $ax0 < $bx1 && $bx0 < $ax1} {
      set x0 [expr {max($ax0, $bx0)}]
      set x1 [expr {min($ax1, $bx1)}]
      lappend mouths [list [expr {$x0 - 2 * $halo}] $ay1 [expr {$x0 - $halo}] $by0]
      lappend mouths [list [expr {$x1 + $halo}] $ay1 [expr {$x1 + 2 * $halo}] $by0]
    }
  }
}

foreach mouth [lsort -unique $mouths] {
  lassign $mouth x0 y0 x1 y1
  if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
    continue
  }
  set open 1
  foreach box $halos {
    if {[overlaps $mouth $box]} { set open 0 }
  }
  if {!$open} {
    continue
  }
  set blockage [odb::dbBlockage_create $block {*}[lmap value $mouth {um $value}]]
  $blockage setSoft
  puts [format "channel mouth %.0f %.0f %.0f %.0f" {*}$mouth]
}
