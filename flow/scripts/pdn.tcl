# Power grid: core ring on the top metals joined to the core supply pads,
# Metal1 rails, TopMetal1 straps north to south, TopMetal2 straps east to
# west, and Metal5 straps across each SRAM's supply strips

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core_grid -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 5.0 \
  -core_offsets 5.0 -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 5.0 -pitch 75.6 -offset 13.6 \
  -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 5.0 -pitch 75.6 -offset 13.6 \
  -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# SRAM grids
# The SRAMs' VDD!, VDDARRAY! and VSS! strips run on Metal4 across the array.
# Metal5 runs east to west, so it crosses the strips of macros in R0 and MX;
# the survivor memory, turned R90, has its strips east to west and is reached
# from the TopMetal1 straps through stacked vias.
set sram_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_cells [[$inst getMaster] getName]
  }
}
set sram_cells [lsort -unique $sram_cells]

define_pdn_grid -macro -name sram_grid -cells $sram_cells -orient {R0 MX MY R180} -grid_over_boundary \
  -voltage_domains CORE -halo {2.0 2.0}
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -pitch 20.0 -offset 6.0 -spacing 8.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

define_pdn_grid -macro -name turned_sram_grid -cells $sram_cells -orient {R90 R270 MXR90 MYR90} -grid_over_boundary \
  -voltage_domains CORE -halo {2.0 2.0}
add_pdn_connect -grid turned_sram_grid -layers {Metal4 TopMetal1}
