# Lead map and scan chain order of the final database, for the package
# designer and the test house

set results $::env(RESULTS_DIR)
set out $::env(OUT_DIR)

read_db $results/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc stop {message} {
  puts "HANDOFF ERROR: $message"
  exit 1
}

# lead map
# QFN-64 leads count anticlockwise seen from the top, starting at the north
# end of the west side, and each bond pad is bonded to the lead in front of
# it. Places follow the pad names: west and east from the north end, north
# and south from the west end.
set supply_of {sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS sg13g2_IOPadIOVdd IOVDD sg13g2_IOPadIOVss IOVSS}
set first_lead {west 1 south 17 east 33 north 49}
set bonds {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "bondpad_70x70"} {
    continue
  }
  lassign [centre $inst] x y
  set gaps [list [list west [expr {$x - [$die xMin]}]] [list east [expr {[$die xMax] - $x}]] \
              [list south [expr {$y - [$die yMin]}]] [list north [expr {[$die yMax] - $y}]]]
  set side [lindex [lsort -integer -index 1 $gaps] 0 0]
  set key [dict get {west -1 south 1 east 1 north -1} $side]
  set along [expr {($side eq "west" || $side eq "east") ? $y : $x}]
  dict lappend bonds $side [list [expr {$key * $along}] $inst $x $y]
}

set leads [open $out/eam_chip_leads.csv w]
puts $leads "lead,side,place,signal,pad,cell,bond_x_um,bond_y_um"
foreach side {west south east north} {
  set row [lsort -integer -index 0 [dict get $bonds $side]]
  if {[llength $row] != 16} {
    stop "[llength $row] bond pads on the $side side"
  }
  set index 0
  foreach entry $row {
    lassign $entry key bond x y
    set lead [expr {[dict get $first_lead $side] + $index}]
    set place [expr {($side eq "west" || $side eq "south") ? $index + 1 : 16 - $index}]
    set name [string range [$bond getName] [string length IO_BOND_] end]
    set pad [$block findInst $name]
    if {$pad eq "NULL" || ![regexp "^u_pad_${side}_([format %02d $place])_" $name]} {
      stop "bond pad [$bond getName] at lead $lead is not in front of the $side pad of place $place"
    }
    set cell [[$pad getMaster] getName]
    if {[dict exists $supply_of $cell]} {
      set signal [dict get $supply_of $cell]
    } else {
      set ports [[[$pad findITerm pad] getNet] getBTerms]
      if {[llength $ports] != 1} {
        stop "pad $name has [llength $ports] ports"
      }
      set signal [[lindex $ports 0] getName]
    }
    puts $leads [format "%d,%s,%d,%s,%s,%s,%.1f,%.1f" $lead $side $place $signal $name $cell \
                   [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr index
  }
}
close $leads

# scan chains
# A chain runs from the scan_in pad through scan flops (SCD) and lockup
# latches (D), with buffers, delay cells and inverters between them, to the
# gate in front of its scan_out pad. Each step must reach exactly one scan
# input.
proc pad_pin {port pin} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    stop "no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set found [[$iterm getInst] findITerm $pin]
    if {[[$iterm getMTerm] getName] eq "pad" && $found ne "NULL"} {
      return $found
    }
  }
  stop "no pad on $port"
}

proc successors {outputs gate} {
  set found {}
  set pending $outputs
  while {[llength $pending] > 0} {
    set pending [lassign $pending entry]
    lassign $entry net inverted
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$inst eq $gate || ($pin eq "SCD" && [string match sg13g2_sdf* $master]) ||
          ($pin eq "D" && [string match sg13g2_dllrq* $master])} {
        lappend found [list $inst $inverted]
      } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        lappend pending [list [[$inst findITerm X] getNet] $inverted]
      } elseif {[string match sg13g2_inv* $master]} {
        lappend pending [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
      }
    }
  }
  return $found
}

set chains [open $out/eam_chip_scan_chains.txt w]
puts $chains "# chain position instance cell, from scan_in\[i\] to scan_out\[i\]; lockup latches are part of the order"
for {set chain 0} {$chain < 4} {incr chain} {
  set gate [[[[pad_pin "scan_out\[$chain\]" c2p] getNet] getFirstOutput] getInst]
  set outputs [list [list [[pad_pin "scan_in\[$chain\]" p2c] getNet] 0]]
  set inverted 0
  set position 0
  set flops 0
  set latches 0
  set lines {}
  while {1} {
    set found [successors $outputs $gate]
    if {[llength $found] != 1} {
      stop "chain $chain: [llength $found] scan inputs after position $position"
    }
    lassign [lindex $found 0] inst parity
    set inverted [expr {$inverted ^ $parity}]
    if {$inst eq $gate} {
      break
    }
    incr position
    if {$position > 20000} {
      stop "chain $chain does not end"
    }
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_dllrq* $master]} {
      incr latches
    } else {
      incr flops
    }
    lappend lines "$chain $position [string map {\\ {}} [$inst getName]] $master"
    set outputs {}
    foreach {pin sense} {Q 0 Q_N 1} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend outputs [list [$iterm getNet] $sense]
      }
    }
  }
  if {$inverted} {
    stop "chain $chain inverts"
  }
  puts $chains "# chain $chain: $flops flops, $latches lockup latches"
  puts $chains [join $lines "\n"]
  puts "chain $chain: $flops flops, $latches lockup latches"
}
close $chains
