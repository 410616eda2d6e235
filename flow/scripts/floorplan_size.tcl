# Die and core size from the synthesised netlist, written as ORFS settings

read_db $::env(RESULTS_DIR)/1_synth.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Cell area as placed: every flop counted as its scan twin, no ABC buffers,
# which the floorplan step removes, and a tie cell for each pin it drives,
# as the floorplan step splits them.
set cell_area 0.0
set macro_area 0.0
set flops 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![string match CORE* [$master getType]] && ![$master isBlock]} {
    continue
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  if {[string match sg13g2_buf_* $name]} {
    continue
  }
  set copies 1
  if {[regexp {^sg13g2_tie(hi|lo)$} $name -> level]} {
    set output [$inst findITerm [string map {hi L_HI lo L_LO} $level]]
    set copies [expr {max(1, [llength [[$output getNet] getITerms]] - 1)}]
  }
  if {[regexp {^sg13g2_(dfrbpq?_\d)$} $name -> flop]} {
    set master [$db findMaster sg13g2_s$flop]
    incr flops
  }
  incr cells $copies
  set cell_area [expr {$cell_area + $copies * [master_area $master]}]
}

# Core: square, 53% of (cells + macros) over the core less the keep-out.
# Its width is a whole number of sites (0.48 um) and its height of rows
# (3.78 um), so the sides differ by less than a row.
set utilisation 0.53
set keepout_side 300.0
set needed [expr {($cell_area + $macro_area) / $utilisation + $keepout_side * $keepout_side}]
set core_width [expr {round(sqrt($needed) / 0.48) * 0.48}]
set core_height [expr {round(sqrt($needed) / 3.78) * 3.78}]
set starting [expr {($cell_area + $macro_area) / ($core_width * $core_height - $keepout_side * $keepout_side)}]

# Die: seal ring 70, bond pad 70 and pad 180, then 60 for the core ring
# and its pad straps, rounded up to whole microns for the 1 um pad sites.
# Rows and sites start at the die's origin, so the core's corner sits on
# the site grid in x and the row grid in y.
set ring_margin 60.0
set die_side [expr {ceil(max($core_width, $core_height) + 2 * (70 + 70 + 180 + $ring_margin + 2))}]
set core_x0 [expr {round(($die_side - $core_width) / 2 / 0.48) * 0.48}]
set core_y0 [expr {round(($die_side - $core_height) / 2 / 3.78) * 3.78}]
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]

puts [format "cells %d (flops %d), cell area %.0f um2 with scan flops" $cells $flops $cell_area]
puts [format "macro area %.0f um2, keep-out %.0f um2" $macro_area [expr {$keepout_side * $keepout_side}]]
puts [format "core %.2f x %.2f um, starting utilisation %.1f%%" $core_width $core_height [expr {100 * $starting}]]
puts [format "die %.0f um square, core from (%.2f, %.2f)" $die_side $core_x0 $core_y0]

set out [open build/flow/floorplan_size.mk w]
puts $out "# written by flow/scripts/floorplan_size.tcl"
puts $out "export DIE_AREA  = 0 0 $die_side $die_side"
puts $out [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $core_x0 $core_y0 $core_x1 $core_y1]
puts $out "export KEEPOUT_SIDE = $keepout_side"
puts $out "export STARTING_UTILISATION = [format %.4f $starting]"
close $out
