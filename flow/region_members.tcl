# With the decoder and encoder groups, legalisation fell back to OpenDP's brick placer, which
# unplaces a whole group once one member finds no site and packs it toward the region corners:
# over an hour for each group, with cells piled at the corners. Global placement has already kept
# every unit in its region, so unit cells still outside are moved inside and the groups are
# dissolved before legalisation. The regions stay as the plan's record and for the floorplan
# check, and flow/region_settle.tcl brings back the cells that legalisation pushes out.
source $::env(PROJECT_DIR)/flow/channel_strips.tcl
source $::env(PROJECT_DIR)/flow/region_fit.tcl
fit_units_in_regions 0.5

set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
