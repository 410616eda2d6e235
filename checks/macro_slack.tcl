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

# The database escapes a slash inside a name that the tree builder made
# (clknet_4_3_0_u_core\/mbist_clk), and sign-off's SPEF writes it plain
# under its | divider, so the reader finds no such net. A copy of the SPEF
# takes the database's spelling of each such name in its name map, and the
# database's divider, /.
proc escaped_spef {spef_file} {
  set escaped [dict create]
  set block [ord::get_db_block]
  foreach object [concat [$block getNets] [$block getInsts]] {
    set name [$object getName]
    if {[string first "\\/" $name] >= 0} {
      dict set escaped [string map {"\\/" "/"} $name] $name
    }
  }
  file mkdir build
  set copy build/macro_slack.spef
  set in [open $spef_file]
  set out [open $copy w]
  while {[gets $in line] >= 0} {
    if {[regexp {^(\*\d+) (\S+)$} $line -> index name] && [dict exists $escaped $name]} {
      set line "$index [dict get $escaped $name]"
    } elseif {[string match {\*DIVIDER*} $line]} {
      set line "*DIVIDER /"
    }
    puts $out $line
    if {[string match {\*PORTS*} $line] || [string match {\*D_NET*} $line]} {
      break
    }
  }
  fcopy $in $out
  close $in
  close $out
  puts "SPEF copy $copy: [dict size $escaped] names of the database hold an escaped slash"
  return $copy
}

# parasitics
if {[file readable $spef_file]} {
  if {[file mtime $spef_file] < [file mtime $design_file]} {
    result parasitics 0 "$spef_file is older than $design_file"
    finish {macro slack check}
  }
  set spef_file [escaped_spef $spef_file]
  if {[catch {read_spef $spef_file} message]} {
    result parasitics 0 "cannot read $spef_file: $message"
    finish {macro slack check}
  }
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
# paths would read too fast. Drivers of no net or of a net that has no
# routed wire in the database, such as a port joined to its pad by
# abutment, have nothing to annotate and are counted apart.
if {$spef_read} {
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
    result parasitics 0 "no count of unannotated drivers in: $annotation"
  } else {
    set routed {}
    set unrouted 0
    foreach line [split $annotation "\n"] {
      set name [string trim $line]
      if {$name eq "" || [string match {Found *} $name]} {
        continue
      }
      # a driver found with no net, such as a clock load cell's output,
      # has no wire either; a name found nowhere fails
      set pins [get_pins -quiet $name]
      set db_net NULL
      set found 0
      if {[llength $pins]} {
        set found 1
        set nets [get_nets -quiet -of_objects $pins]
        if {[llength $nets]} {
          set db_net [sta::sta_to_db_net [lindex $nets 0]]
        }
      } else {
        set port [[ord::get_db_block] findBTerm $name]
        if {$port ne "NULL"} {
          set found 1
          set db_net [$port getNet]
        }
      }
      if {$found && ($db_net eq "NULL" || [$db_net getWire] eq "NULL")} {
        incr unrouted
      } else {
        lappend routed $name
      }
    }
    puts "note: $unrouted of $listed unannotated drivers drive no net or a net with no routed wire"
    result parasitics [expr {[llength $routed] == 0}] \
      "[llength $routed] drivers of routed nets without parasitics from $spef_file[expr {[llength $routed] ? ", first [lrange $routed 0 4]" : ""}]"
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