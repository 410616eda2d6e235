# Second ECO round on the first round's routed database: slew,
# capacitance, setup and hold repaired against the parasitics extracted
# from that database, in which the first round's clock buffers are routed.
# Every net is routed again afterwards, so the margins allow for what the
# first round lost between its repairs and its routed extraction.

source flow/scripts/eco_load.tcl
read_spef -corner slow $::env(OBJECTS_DIR)/eco_after_slow.spef
read_spef -corner fast $::env(OBJECTS_DIR)/eco_after_fast.spef
source flow/scripts/eco_procs.tcl

source flow/scripts/layer_adjust.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/5_5_eco_hold.rpt w]

proc report_slack {report title} {
  foreach corner {slow fast} {
    puts $report [format "%-8s %-5s setup wns %8.4f tns %10.4f  hold wns %8.4f tns %10.4f" $title $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
  flush $report
}
report_slack $report routed

set routed [placed_cells]
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}
global_route -start_incremental

# clock pin slew
# The first round put one buffer at the centre of each tree net's far
# loads. Where those loads lie apart, the buffer drives a long wire, and the
# irq flop's clock pin saw 230 ps at the slow corner here and 176 ps at
# sign-off's typical corner, against 150. A clock pin over 190 ps at the
# slow corner gets a buffer of its own beside it, before timing is repaired.
set units [$block getDbUnitsPerMicron]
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
    if {$slew <= 0.19} {
      continue
    }
    lassign [$iterm getAvgXY] ok x y
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [list $pin] \
      -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
      -buffer_name eco_clkpin -net_name eco_clkpinnet
    puts $report [format "clock pin %s: %.3f ns at the slow corner, a buffer beside it" [get_full_name $pin] $slew]
  }
}

# As in the first round, the repairs take no buffer smaller than
# sg13g2_buf_4 and no delay cell before hold, and new buffers are sized
# for their estimated routed load.
set_dont_use {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate*}
repair_design -slew_margin 10 -cap_margin 10

# Drivers still over their capacitance limit by the extracted load take
# their next size. On a routed database repair_design judges by wire-load
# estimates, and it left u_fft's src_index[7] flop at 0.307 pF against
# 0.300. The output pads drive the 10 pF board load, which sign-off judges
# against their own tables, so they stay as they are.
with_output_to_variable capacitance_checks {report_check_types -max_capacitance -violators}
foreach line [split $capacitance_checks "\n"] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    error "capacitance check names $name, which is not a pin"
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_IOPad* $master]} {
    continue
  }
  set wanted ""
  if {[regexp {^(.*_)([0-9]+)$} $master -> stem size]} {
    foreach step {2 4 8 16} {
      if {$step > $size && [get_lib_cells -quiet */$stem$step] ne ""} {
        set wanted $stem$step
        break
      }
    }
  }
  if {$wanted eq ""} {
    error "driver $name ($master) is over its capacitance limit and has no larger size"
  }
  replace_cell [$inst getName] $wanted
  puts $report "driver $name over its capacitance limit: $master to $wanted"
}

# Repaired with a setup margin of 0.05 ns and routed again whole, the
# first round read -0.031 ns from its routed extraction, hence 0.12 here.
repair_timing -setup -setup_margin 0.12 -repair_tns 100
size_new_buffers $routed $report
unset_dont_use {sg13g2_dlygate*}
report_slack $report setup

# The first round's hold repair (margin 0.1 ns) lost 0.14 ns at the fast
# corner once its clock buffers were routed. This round changes a clock
# net only where a slow clock pin gets a buffer, and with a margin of 0.18 ns its
# worst hold moved by 0.001 ns from repair to routed extraction (+0.156 to
# +0.155, and +0.157 at sign-off). That margin took 6,946 delay cells, and
# 30,884 decap cells went to make room for them, so 0.1 ns is kept here.
# Hold repair keeps 0.08 ns of setup slack: without that limit it took
# the worst setup path from the setup repair's result down to +0.018 ns.
set hold_margin 0.1
repair_timing -hold -hold_margin $hold_margin -setup_margin 0.08
report_slack $report repaired

# repair_timing can leave a few hold endpoints, where the end of the short
# path is shared with a long one: in the flow of 665e3cb, u_ring[2]'s BIST
# fail flag shares its compare logic with the mbist port-B select. Each
# gets a delay cell on its short path, at the pin nearest the endpoint
# whose setup slack has room for one. The compare logic merges many short
# branches, and each round finds the next one, so there are up to ten
# rounds. On the clock tree database of 665e3cb this took the fast hold
# from -0.374 to +0.011 ns with 15 cells in eight rounds. The paths' pins
# are read first, since a setup query drops the hold paths found.
set delay_cell sg13g2_dlygate4sd3_1
for {set round 1} {$round <= 10} {incr round} {
  set leftover {}
  foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
    set loads {}
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "input"} {
        lappend loads [get_full_name $pin]
      }
    }
    lappend leftover [lreverse $loads]
  }
  if {[llength $leftover] == 0} {
    break
  }
  foreach loads $leftover {
    set placed ""
    foreach name $loads {
      set pin [sta::find_pin $name]
      if {[get_property $pin slack_max] >= 1.0} {
        insert_buffer -buffer_cell $delay_cell -load_pins [list $pin] -buffer_name eco_hold -net_name eco_holdnet
        set placed $name
        break
      }
    }
    if {$placed eq ""} {
      puts $report "hold endpoint [lindex $loads 0] left: no pin of its path has setup room for a delay cell"
    } else {
      puts $report "hold endpoint [lindex $loads 0], round $round: delay cell at $placed"
    }
  }
}
report_slack $report estimated
report_check_types -max_slew -max_capacitance -violators

legalise_changed $routed $report
check_placement

# New global routes for every net on a new, resized or moved cell
set touched [changed_cells $routed]
set rerouted [nets_of $touched]
destroy_wires $rerouted
puts $report "cells new, resized or moved: [llength $touched]; nets rerouted: [dict size $rerouted]"
flush $report
global_route -end_incremental

# Diodes for the new nets from the global route, every other cell locked
set known [add_known $routed $touched]
set diodes [place_diodes $known]
set known [add_known $known $diodes]
puts $report "diodes before routing: [llength $diodes]"
flush $report

# Every signal wire goes, clock wires too, and the design is routed again
# in its guides. An incremental route of this round's changes stopped with
# DRT-1231 on unchanged pins 2 to 33 um from them, and so did a route that
# kept the untouched clock nets' wires, as the first round does.
destroy_signal_wires
set route_args [list -output_drc $::env(REPORTS_DIR)/5_5_eco_hold_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args

# Diodes still needed on the routed nets, routed incrementally, or with
# the design routed whole again if that route stops on a pin without
# access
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
write_routed $report $::env(REPORTS_DIR)/5_5_eco_hold_antennas.log
