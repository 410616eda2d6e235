# Antenna ratios at the SRAM input pins with the macros' own wiring counted

# Cumulative antenna ratios that each macro input pin already has inside
# the macro (ANTENNAMAXAREACAR in its LEF), by master, pin and layer
proc macro_inner_ratios {} {
  set ratios [dict create]
  foreach lef_file $::env(ADDITIONAL_LEFS) {
    set channel [open $lef_file]
    set macro ""
    set pin ""
    while {[gets $channel line] >= 0} {
      set words [regexp -all -inline {\S+} $line]
      switch -- [lindex $words 0] {
        MACRO {
          set macro [lindex $words 1]
        }
        PIN {
          set pin [lindex $words 1]
        }
        ANTENNAMAXAREACAR {
          if {[llength $words] != 5 || [lindex $words 2] ne "LAYER" || $pin eq ""} {
            close $channel
            error "$lef_file: not understood: $line"
          }
          dict set ratios $macro $pin [lindex $words 3] [lindex $words 1]
        }
      }
    }
    close $channel
  }
  return $ratios
}

# Macro input pins whose cumulative ratio on some layer, with the macro's
# own wiring added, reaches share of the limit there. check_antennas reads
# only a macro pin's gate area and leaves the inner part out: in the flow
# of fb74bbd it read 191.84 at u_ring[0]'s A_ADDR[8] on Metal4, which is
# 264.65 with the macro's own Metal2, against 200.
proc macro_antenna_pins {share folder} {
  set inner [macro_inner_ratios]
  set tech [[ord::get_db] getTech]
  set found {}
  set index 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $inner $master]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {![$iterm isInputSignal] || $net eq "NULL" || ![dict exists $inner $master $pin]} {
        continue
      }
      set log $folder/macro_antenna_[incr index].log
      check_antennas -net [$net getName] -verbose -report_file $log
      set channel [open $log]
      set here 0
      set seen 0
      set worst ""
      while {[gets $channel line] >= 0} {
        if {[regexp {^\s*Pin:\s+(\S+)} $line -> name]} {
          set here [expr {$name eq "[$inst getName]/$pin"}]
          set seen [expr {$seen || $here}]
        } elseif {$here && [regexp {^\s*Layer:\s+(\S+)} $line -> layer]} {
          set level [[$tech findLayer $layer] getRoutingLevel]
        } elseif {$here && [regexp {^\s*Cumulative area ratio:\s+([0-9.]+)} $line -> ratio]} {
          set cumulative $ratio
        } elseif {$here && [regexp {^\s*Required ratio:\s+([0-9.]+) \(Cumulative area\)} $line -> required]
                  && $required > 0} {
          set added 0.0
          dict for {inner_layer value} [dict get $inner $master $pin] {
            if {[[$tech findLayer $inner_layer] getRoutingLevel] <= $level} {
              set added [expr {max($added, $value)}]
            }
          }
          set total [expr {$cumulative + $added}]
          if {$total >= $share * $required && ($worst eq "" || $total / $required > [lindex $worst 1] / [lindex $worst 2])} {
            set worst [list $layer $total $required]
          }
        }
      }
      close $channel
      if {!$seen} {
        error "check_antennas -net [$net getName] reports no pin [$inst getName]/$pin"
      }
      if {$worst ne ""} {
        lappend found [list $iterm {*}$worst]
      }
    }
  }
  return $found
}

# An antenna diode on the net of each given pin, at the pin, for
# legalise_changed to move to the nearest free site
proc place_pin_diodes {pins} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set diodes {}
  foreach iterm $pins {
    lassign [$iterm getAvgXY] ok x y
    set inst [odb::dbInst_create $block $master eco_pindiode[llength $diodes]]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect [$iterm getNet]
    lappend diodes $inst
  }
  return $diodes
}
