source flow/stage.tcl

# PLACEMENT REGIONS OFF
# Repair and clock buffers join no group, and the legalizer would push them out of the regions, so the
# regions of the read path and the control units go once global placement has used them.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  if {[string match place_* [$group getName]]} {
    set region [$group getRegion]
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
  }
}

source flow/scan_stitch.tcl
source flow/guards.tcl
write_stage_def 3_3_place_gp
report_stage_slack 3_3_place_gp
