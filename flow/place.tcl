source flow/settings.tcl
set open_database $build_dir/3_pdn.odb
source flow/open.tcl
read_constraints $::env(SDC_FAST)
set_dont_use $place_dont_use_cells

# GLOBAL PLACEMENT
remove_buffers
buffer_ports -inputs -outputs
global_placement -timing_driven -routability_driven -density $place_density
global_connect
write_db $build_dir/4_global.odb

# REPAIR
estimate_parasitics -placement
repair_design
if {[info exists ::env(PLACE_REPAIR_TIMING)]} {
    set place_repair_timing $::env(PLACE_REPAIR_TIMING)
}
if {$place_repair_timing} {
    repair_timing -setup -skip_last_gasp
}

# DETAILED PLACEMENT
# Repair may have resized the fixed clock switch cells, so they are legalized with the rest
# and fixed again.
set switch_insts {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $clock_switch_pattern [$inst getName]]} {
        lappend switch_insts $inst
        $inst setPlacementStatus PLACED
    }
}
detailed_placement
foreach inst $switch_insts {
    $inst setPlacementStatus FIRM
}
optimize_mirroring
check_placement -verbose
global_connect

report_design_area
write_db $build_dir/4_place.odb
