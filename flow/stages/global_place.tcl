# Global placement

source flow/stages/common.tcl
open_stage
set_dont_use $dont_use_cells

# Place for timing and routability
global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement
report_stage "global placement"

# Release the fences once the units sit in their channels. The legalizer
# keeps every cell outside a group out of a region, so the buffers that
# repair adds in a unit's channel could not be placed.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

save_stage
