# Setup slack of the macro paths of eam_chip in func mode at the slow corner:
# openroad -exit checks/macro_slack.tcl
# CHECK_DESIGN (.odb) and CHECK_SPEF override the final database and the
# sign-off run's slow parasitics. CHECK_CLOCKS=ideal times a database
# without a clock tree.

set design_file [expr {[info exists ::env(CHECK_DESIGN)] ? $::env(CHECK_DESIGN) : "build/flow/results/ihp-sg13g2/eam_chip/base/6_final.odb"}]
set spef_file [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "build/signoff/full/parasitics/slow_1p08V_125C.spef"}]
set sdc_file flow/sdc/eam_chip_func.sdc
set required 0.2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set libraries [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                 $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]

source checks/result.tcl

proc plain {name} {
  return [string map {\\ {}} $name]
}

foreach file [concat $design_file $sdc_file $libraries] {
  if {![file readable $file]} {
    result files 0 "cannot read $file"
    finish {macro slack check}
  }
}

# design and libraries
read_db $design_file
foreach library $libraries {
  read_liberty $library
}
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    lappend macros $inst
  }
}
foreach master [lsort -unique [lmap inst $macros {[$inst getMaster] getName}]] {
  set library $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
  if {![file readable $library]} {
    result files 0 "cannot read $library"
    finish {macro slack check}
  }
  read_liberty $library
}
puts "design $design_file, [llength $macros] macros"
if {![llength $macros]} {
  result macros 0 "no RM_IHPSG13_* instance in the design"
  finish {macro slack check}
}

# parasitics
# Sign-off writes the SPEF of the flat layout with | as its divider when
# names hold slashes, and the reader must be told.
if {[file readable $spef_file]} {
  if {[file mtime $spef_file] < [file mtime $design_file]} {
    result parasitics 0 "$spef_file is older than $design_file"
    finish {macro slack check}
  }
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef_file] 1]
  if {[catch {read_spef $spef_file} message]} {
    result parasitics 0 "cannot read $spef_file: $message"
    finish {macro slack check}
  }
  sta::set_path_divider /
  set spef_read 1
  set caveat ""
  puts "parasitics $spef_file"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  set spef_read 0
  set caveat ", estimate"
  puts "note: no SPEF at $spef_file, so parasitics are estimated from placement and every slack below is an estimate"
}

# func mode
set ideal [expr {[info exists ::env(CHECK_CLOCKS)] && $::env(CHECK_CLOCKS) eq "ideal"}]
set ::clock_tree_built [expr {!$ideal}]
if {[catch {source $sdc_file} message]} {
  result constraints 0 "cannot read $sdc_file: $message"
  finish {macro slack check}
}
if {$ideal} {
  set caveat "$caveat, ideal clocks"
  puts "note: clocks are ideal, so every slack below is an estimate"
} else {
  set_propagated_clock [all_clocks]
}
set_operating_conditions -analysis_type on_chip_variation

# A net whose name the SPEF reader cannot match keeps no wires, and its
# paths would read too fast.
if {$spef_read} {
  with_output_to_variable annotation {report_parasitic_annotation}
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> missing]} {
    result parasitics 0 "no count of unannotated drivers in: $annotation"
  } else {
    result parasitics [expr {$missing == 0}] "$missing drivers without parasitics from $spef_file"
  }
}
# The three clocks share no period. Their crossings are bounded by
# set_max_delay, so the timer's warning on each search is left out.
suppress_message STA 1010

proc worst {args} {
  set ends [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {![llength $ends]} {
    return {}
  }
  set end [lindex $ends 0]
  return [list [get_property $end slack] [plain [get_full_name [get_property $end startpoint]]] \
            [plain [get_full_name [get_property $end endpoint]]]]
}

set worst_paths [dict create in {} out {}]
foreach inst $macros {
  set name [plain [$inst getName]]
  set cell [sta::find_instance [$inst getName]]
  set inputs [get_pins -of_objects $cell -filter "direction == input"]
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  foreach direction {in out} found [list [worst -to $inputs] [worst -through $outputs]] {
    if {![llength $found]} {
      result macro-$direction/$name 0 "no constrained path"
      continue
    }
    lassign $found slack from to
    result macro-$direction/$name [expr {$slack >= $required}] \
      [format "%.3f ns%s, from %s to %s" $slack $caveat $from $to]
    set before [dict get $worst_paths $direction]
    if {![llength $before] || $slack < [lindex $before 0]} {
      dict set worst_paths $direction $found
    }
  }
}
foreach direction {in out} words {"into macro pins" "out of macro pins"} {
  if {[llength [dict get $worst_paths $direction]]} {
    lassign [dict get $worst_paths $direction] slack from to
    puts [format "worst %s: %.3f ns%s (required %.1f), from %s to %s" $words $slack $caveat $required $from $to]
  }
}

finish {macro slack check}