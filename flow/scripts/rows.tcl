# Rows stop one halo short of every macro and leave the keep-out empty.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# cut_rows leaves rows under placement blockages, so rows that reach into a
# hard blockage (the keep-out) are shortened to end at its west edge.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set keepout [$blockage getBBox]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [$keepout yMin] || [$box yMin] >= [$keepout yMax] ||
        [$box xMax] <= [$keepout xMin] || [$box xMin] >= [$keepout xMax]} {
      continue
    }
    set site [$row getSite]
    set origin [$row getOrigin]
    set name [$row getName]
    set orient [$row getOrient]
    set sites [expr {([$keepout xMin] - [lindex $origin 0]) / [$site getWidth]}]
    odb::dbRow_destroy $row
    if {$sites > 0} {
      odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
    }
  }
}
