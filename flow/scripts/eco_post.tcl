# Last ECO stage: what the last routes left over a limit, read from the
# extraction of the antenna stage's routed database (ECO_REPORT=routed).
#
# The second round sizes drivers and buffers slow clock pins against the
# first round's routed parasitics, and then routes every signal and clock
# net again; the antenna stage routes again too. In the flow of 0fc458f
# that left two pins over their limits at sign-off, and this stage's
# extraction reads both alike:
#   u_ring[0]'s B_MEN, 0.5966 ns against 0.5952 at the slow corner, driven
#   by a sg13g2_nor3_1 70 um away;
#   the clock pin of u_lane[3]'s halfband2 out_q[5] flop, 0.204 ns at the
#   slow corner (159 ps at sign-off's typical corner, against 150), 616 um
#   from the first round's clock buffer that drives it, whose other loads
#   but one sit beside that buffer.
# The same two rules as in the second round apply here: a driver of a pin
# over its slew or capacitance limit takes its next size (the output pads
# aside, which drive the board load), and a clock pin over 0.19 ns at the
# slow corner gets a buffer beside it. Only the nets on changed cells are
# routed again.
#
# The stage also puts an antenna diode on each SRAM input pin that comes
# within 5% of the antenna limit once the macro's own wiring is counted,
# which check_antennas leaves out. On the post stage's database of fb74bbd,
# 13 pins were over the limit that way, up to 264.65 against 200 (u_ring[0]
# A_ADDR[8], Metal4). A diode joins the net on Metal1, so the limit with
# diffusion applies on every layer above it.

source flow/scripts/eco_load.tcl
read_spef -corner slow $::env(OBJECTS_DIR)/eco_routed_slow.spef
read_spef -corner fast $::env(OBJECTS_DIR)/eco_routed_fast.spef
source flow/scripts/eco_procs.tcl
source flow/scripts/pin_diodes.tcl
source flow/scripts/layer_adjust.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/5_7_eco_post.rpt w]

# SRAM pins near the antenna limit with the macros' own wiring, read
# before any change
set pin_folder $::env(REPORTS_DIR)/macro_antenna
file mkdir $pin_folder
set macro_pins [macro_antenna_pins 0.95 $pin_folder]

set routed [placed_cells]
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}
global_route -start_incremental

# The next size of a cell, or an error where there is none
proc next_size {master} {
  if {[regexp {^(.*_)([0-9]+)$} $master -> stem size]} {
    foreach step {2 4 8 16} {
      if {$step > $size && [get_lib_cells -quiet */$stem$step] ne ""} {
        return $stem$step
      }
    }
  }
  return ""
}

# The cells whose input pins check_antennas reports over a limit
proc antenna_gates {report_file} {
  set block [ord::get_db_block]
  set gates {}
  set pin ""
  set in [open $report_file]
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
      continue
    }
    if {![string match "*VIOLATED*" $line]} {
      continue
    }
    set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ ""} $name]]
    }
    if {$inst eq "NULL"} {
      error "antenna report names pin $pin, whose cell is not in the design"
    }
    if {[lsearch -exact $gates $inst] < 0} {
      lappend gates $inst
    }
  }
  close $in
  return $gates
}

# Drivers of the pins over their slew or capacitance limit, read before any
# change, since a change renews the timer's figures
set drivers [dict create]
with_output_to_variable checks {report_check_types -max_slew -max_capacitance -violators}
foreach line [split $checks "\n"] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    error "slew or capacitance check names $name, which is not a pin"
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} {
    error "slew or capacitance check names $name, which is not a cell's pin"
  }
  if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
    continue
  }
  set driver ""
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
    }
  }
  if {$driver eq ""} {
    error "pin $name is over its limit and its net has no driving cell"
  }
  dict set drivers [$driver getName] $name
}
dict for {name pin_name} $drivers {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  set wanted [next_size $master]
  if {$wanted eq ""} {
    error "driver $name ($master) of $pin_name has no larger size"
  }
  replace_cell $name $wanted
  puts $report "driver $name of $pin_name, over its limit: $master to $wanted"
}

# Clock pins over 0.19 ns at the slow corner
set units [$block getDbUnitsPerMicron]
set slow_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] && ![$master isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set slew [get_property $pin slew_max]
    if {$slew > 0.19} {
      lassign [$iterm getAvgXY] ok x y
      lappend slow_pins [list $pin $slew $x $y]
    }
  }
}
foreach entry $slow_pins {
  lassign $entry pin slew x y
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [list $pin] \
    -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
    -buffer_name eco_postclk -net_name eco_postclknet
  puts $report [format "clock pin %s: %.3f ns at the slow corner, a buffer beside it" [get_full_name $pin] $slew]
}

# Diodes at those SRAM pins
set diode_pins {}
foreach entry $macro_pins {
  lassign $entry iterm layer total required
  lappend diode_pins $iterm
  puts $report [format "macro pin %s/%s: %.2f on %s with the macro's own wiring, against %.2f; a diode beside it" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] $total $layer $required]
}
place_pin_diodes $diode_pins
flush $report

legalise_changed $routed $report
check_placement
set touched [changed_cells $routed]
set rerouted [nets_of $touched]
destroy_wires $rerouted
puts $report "cells new, resized or moved: [llength $touched]; nets rerouted: [dict size $rerouted]"
flush $report
global_route -end_incremental

set known [add_known {} [$block getInsts]]
set route_args [list -output_drc $::env(REPORTS_DIR)/5_7_eco_post_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -drc_report_iter_step 5 -verbose 1]
if {[catch {detailed_route {*}$route_args} message]} {
  puts $report "incremental route stopped ($message); routing whole again"
  flush $report
  destroy_signal_wires
  detailed_route {*}$route_args
}

# Diodes for any net that this route leaves over the antenna limit, in one
# round; a net still over it is in the report, and sign-off's antenna check
# fails on it
set violations [check_antennas]
puts $report "nets over the antenna limit after the route: $violations"
if {$violations > 0} {
  set diodes [place_diodes $known]
  puts $report "diodes [llength $diodes]; nets cleared over them: [clear_wires_over $diodes 300]"
  flush $report
  detailed_route {*}$route_args
  set violations [check_antennas -report_file $::env(REPORTS_DIR)/5_7_eco_post_diodes.log]
  puts $report "nets over the antenna limit after the diodes: $violations"
}

# A gate still over the limit takes its next size, whose larger gate area
# lowers the ratio, and its nets are routed again. A diode that the router
# joins to the net only above the violating layer does not count for the
# gate's own wire below it. On the post stage of 127bb3f the A input of a
# sg13g2_buf_1 in lane 0's CIC stayed at 201.17 on Metal2 after its diode,
# and sg13g2_buf_2's gate area (0.2132 against 0.1807 um2) takes it to
# about 171.
if {$violations > 0} {
  set diode_routed [placed_cells]
  global_route -start_incremental
  set gates [antenna_gates $::env(REPORTS_DIR)/5_7_eco_post_diodes.log]
  if {$gates eq ""} {
    error "check_antennas counts $violations nets over the limit, and its report names no pin"
  }
  foreach inst $gates {
    set master [[$inst getMaster] getName]
    set wanted [next_size $master]
    if {$wanted eq ""} {
      error "gate [$inst getName] ($master) is over the antenna limit and has no larger size"
    }
    replace_cell [$inst getName] $wanted
    puts $report "gate [$inst getName] over the antenna limit: $master to $wanted"
  }
  legalise_changed $diode_routed $report
  check_placement
  set touched [changed_cells $diode_routed]
  destroy_wires [nets_of $touched]
  global_route -end_incremental
  detailed_route {*}$route_args
  puts $report "nets over the antenna limit after the sizes: [check_antennas]"
}
puts $report "macro pins over the antenna limit with their own wiring: [llength [macro_antenna_pins 1.0 $pin_folder]]"
write_routed $report $::env(REPORTS_DIR)/5_7_eco_post_antennas.log
