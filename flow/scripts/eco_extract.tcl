# Extracted parasitics and timing of the routed database, before or after
# the ECO. Extraction runs in a session of its own, since the detailed router
# then reads some of the extracted nets' wires as diagonal (DRT-1010).

source flow/scripts/eco_load.tcl

# The extraction rules are nominal. Sign-off's SPEF carries their
# capacitance times 1.12 at the slow corner and 0.88 at the fast one, and
# their resistance unscaled, and so does the ECO's.
set stem $::env(OBJECTS_DIR)/eco_$::env(ECO_REPORT)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
write_spef ${stem}_slow.spef
adjust_rc -res_factor 1.0 -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef ${stem}_fast.spef
read_spef -corner slow ${stem}_slow.spef
read_spef -corner fast ${stem}_fast.spef

# The timer's own fanout count crashes on this database.
set fanout_over 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match *antenna* [[[$iterm getInst] getMaster] getName]]} {
      incr loads
    }
  }
  if {$loads > 8} {
    incr fanout_over
  }
}

set report [open $::env(REPORTS_DIR)/5_4_eco.rpt a]
set title $::env(ECO_REPORT)
foreach corner {slow fast} {
  puts $report [format "%-7s %-5s setup wns %8.4f tns %10.4f  hold wns %8.4f" $title $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner]]
}
puts $report [format "%-7s slew %d capacitance %d fanout over 8 %d" $title \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] $fanout_over]
close $report
report_checks -path_delay max -corner slow -group_path_count 5 -format end
