source flow/settings.tcl
set open_database $build_dir/3_pdn.odb
source flow/open.tcl
read_constraints $::env(SDC_FAST)
set_dont_use $place_dont_use_cells

# GLOBAL PLACEMENT
# CI places without timing weights, since it judges constraints and legality only.
if {[info exists ::env(PLACE_TIMING_DRIVEN)]} {
    set place_timing_driven $::env(PLACE_TIMING_DRIVEN)
}
set placement_options [expr {$place_timing_driven ? "-timing_driven" : ""}]
remove_buffers
buffer_ports -inputs -outputs
global_placement {*}$placement_options -routability_driven -density $place_density
global_connect
write_db $build_dir/4_global.odb

# REPAIR
estimate_parasitics -placement
repair_design
if {[info exists ::env(PLACE_REPAIR_TIMING)]} {
    set place_repair_timing $::env(PLACE_REPAIR_TIMING)
}
# The iteration limit does not stop repair_timing in this version (it ran 1,244 moves under a limit
# of 400). On the pipelined netlist a pass over every failing endpoint takes about 7 minutes.
if {$place_repair_timing} {
    repair_timing -setup -skip_last_gasp -repair_tns $place_repair_tns_percent \
        -max_iterations $place_repair_iterations -verbose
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
