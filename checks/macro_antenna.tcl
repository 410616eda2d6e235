# Antenna ratios at the SRAM input pins with the macros' own metal counted:
# openroad -exit checks/macro_antenna.tcl
# CHECK_DESIGN (.odb) overrides the final database, CHECK_OUT the folder of
# the per-net reports.

set design_file [expr {[info exists ::env(CHECK_DESIGN)] ? $::env(CHECK_DESIGN) : "build/flow/results/ihp-sg13g2/eam_chip/base/6_final.odb"}]
set out_folder [expr {[info exists ::env(CHECK_OUT)] ? $::env(CHECK_OUT) : "build/macro_antenna"}]
set lef_folder $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef

source checks/result.tcl

# A macro pin's LEF gives the cumulative ratio that its own wiring already
# has (ANTENNAMAXAREACAR). check_antennas reads only the gate area, so the
# ratio it reports at such a pin leaves that part out. We add it back for
# the pin's layer and every layer above.
proc inner_ratios {lef_file} {
  set ratios [dict create]
  set pin ""
  set channel [open $lef_file]
  while {[gets $channel line] >= 0} {
    set text [string trim $line]
    if {[regexp {^PIN\s+(\S+)} $text -> name]} {
      set pin $name
    } elseif {$pin ne "" && [regexp {^END\s+(\S+)} $text -> name] && $name eq $pin} {
      set pin ""
    } elseif {$pin ne "" && [string match ANTENNAMAXAREACAR* $text]} {
      if {![regexp {^ANTENNAMAXAREACAR\s+([0-9.eE+-]+)\s+LAYER\s+(\S+)\s*;$} $text -> value layer]} {
        close $channel
        error "$lef_file: not understood: $text"
      }
      dict set ratios $pin $layer $value
    }
  }
  close $channel
  return $ratios
}

proc inner_ratio_at {ratios pin layer} {
  if {![dict exists $ratios $pin]} {
    return 0.0
  }
  set level [[$::tech findLayer $layer] getRoutingLevel]
  set worst 0.0
  dict for {inner_layer value} [dict get $ratios $pin] {
    set inner [$::tech findLayer $inner_layer]
    if {$inner eq "NULL"} {
      error "LEF layer $inner_layer of pin $pin is not in the technology"
    }
    if {[$inner getRoutingLevel] <= $level && $value > $worst} {
      set worst $value
    }
  }
  return $worst
}

# Cumulative metal ratios of one pin in a verbose check_antennas report:
# a list of {layer ratio required}
proc pin_ratios {report_file pin_name} {
  set channel [open $report_file]
  set found {}
  set in_pin 0
  set layer ""
  set cumulative ""
  while {[gets $channel line] >= 0} {
    set text [string trim $line]
    if {[regexp {^Pin:\s+(\S+)\s+\(} $text -> name]} {
      set in_pin [expr {[string map {\\ {}} $name] eq $pin_name}]
    } elseif {[regexp {^Layer:\s+(\S+)$} $text -> layer]} {
      set cumulative ""
    } elseif {[regexp {^Cumulative area ratio:\s+([0-9.]+)$} $text -> value]} {
      set cumulative $value
    } elseif {[regexp {^Required ratio:\s+([0-9.]+)\s+\(Cumulative area\)$} $text -> required]} {
      if {$in_pin && $cumulative ne ""} {
        lappend found [list $layer $cumulative $required]
      }
    }
  }
  close $channel
  return $found
}

if {![file readable $design_file]} {
  result design 0 "cannot read $design_file"
  finish {macro antenna check}
}
read_db $design_file
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
file mkdir $out_folder
puts "design $design_file"

# Inner ratios of every macro master
set macro_ratios [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [dict exists $macro_ratios [$master getName]]} {
    continue
  }
  set lef_file $lef_folder/[$master getName].lef
  if {![file readable $lef_file]} {
    result lef/[$master getName] 0 "cannot read $lef_file"
    continue
  }
  dict set macro_ratios [$master getName] [inner_ratios $lef_file]
}

# Every input pin of every macro on a routed net
set pins 0
set inner_pins 0
set over {}
set worst_ratio 0.0
set worst_text "none"
set unread {}
set index 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![dict exists $macro_ratios [$master getName]]} {
    continue
  }
  set ratios [dict get $macro_ratios [$master getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} {
      continue
    }
    set pin [$iterm getMTerm]
    set pin_name "[string map {\\ {}} [$inst getName]]/[$pin getName]"
    set report_file $out_folder/net_[incr index].txt
    check_antennas -net [$net getName] -verbose -report_file $report_file
    set layers [pin_ratios $report_file $pin_name]
    if {![llength $layers]} {
      lappend unread $pin_name
      continue
    }
    incr pins
    if {[dict exists $ratios [$pin getName]]} {
      incr inner_pins
    }
    foreach entry $layers {
      lassign $entry layer routed required
      if {$required <= 0} {
        continue
      }
      set total [expr {$routed + [inner_ratio_at $ratios [$pin getName] $layer]}]
      if {$total / $required > $worst_ratio} {
        set worst_ratio [expr {$total / $required}]
        set worst_text [format "%s %s %.2f (%.2f routed) against %.2f" $pin_name $layer $total $routed $required]
      }
      if {$total > $required} {
        lappend over [format "%s %s %.2f (%.2f routed) against %.2f" $pin_name $layer $total $routed $required]
      }
    }
  }
}

result reports [expr {![llength $unread]}] "[llength $unread] macro pins missing from their net's report[expr {[llength $unread] ? ": [join [lrange $unread 0 2] {, }]" : ""}]"
result pins [expr {$pins > 0 && $inner_pins > 0}] "$pins macro input pins read, $inner_pins with an inner ratio in their LEF"
result ratio [expr {![llength $over]}] "[llength $over] pins over the limit[expr {[llength $over] ? ": [join $over {; }]" : ""}]; worst $worst_text"
finish {macro antenna check}
