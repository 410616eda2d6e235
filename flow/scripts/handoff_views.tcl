# Hand-off views of the final database: the abstract LEF, the netlist, and
# the timing model of one corner a session, since a session with several
# corners loaded gives the fast model the slow corner's delays.

set results $::env(RESULTS_DIR)
set out $::env(OUT_DIR)
set corner $::env(VIEW_CORNER)

read_db $results/6_final.odb

if {$corner eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $out/eam_chip.lef
  exit
}

# The flow's own netlist also leaves out the antenna diodes, whose pins the
# SPEF names, so this one drops only fill, decap, pad ring spacer and bond
# pad cells.
if {$corner eq "netlist"} {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[string match {COVER*} [$master getType]] || [$master getType] in {RING PAD_SPACER CORE_SPACER CORE_WELLTAP CORE_FEEDTHROUGH}
          || [string match {ENDCAP*} [$master getType]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $out/eam_chip.v
  exit
}

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_spef $out/eam_chip_$corner.spef
source $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name eam_chip_$corner $out/eam_chip_$corner.lib
