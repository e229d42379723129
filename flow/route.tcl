source flow/settings.tcl
source flow/backend_settings.tcl
set open_database $build_dir/5_3_scan_hold.odb
source flow/open.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC_FAST)
set_propagated_clock [all_clocks]
set_dont_use $place_dont_use_cells

set block [ord::get_db_block]

proc legalize {} {
    global block clock_switch_pattern
    set switch_insts {}
    foreach inst [$block getInsts] {
        if {[string match $clock_switch_pattern [$inst getName]]} {
            lappend switch_insts $inst
            $inst setPlacementStatus PLACED
        }
    }
    detailed_placement
    foreach inst $switch_insts {
        $inst setPlacementStatus FIRM
    }
}

proc report_stage {file} {
    utl::teeFileBegin $file
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
    report_checks -path_delay max -scenes ss -digits 1
    report_checks -path_delay min -scenes ff -digits 1
    report_check_types -violators -max_slew -max_capacitance -max_fanout
    report_design_area
    utl::teeFileEnd
}

# GLOBAL ROUTE
# Global routing stops with an error on overflow, so detailed routing never starts on a congested layout.
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
set_global_routing_layer_adjustment $signal_layer_min-$signal_layer_max $global_route_adjustment
pin_access
global_route \
    -congestion_iterations 100 \
    -congestion_report_file $report_dir/5_4_congestion.rpt
estimate_parasitics -global_routing
report_stage $report_dir/5_4_global_route_before_repair.txt

# REPAIR ON ROUTED WIRES
repair_design -max_wire_length $repair_max_wire_length
global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $report_dir/5_4_congestion_repair_design.rpt

estimate_parasitics -global_routing
if {$global_route_repair_passes > 0} {
    repair_timing -setup -skip_last_gasp -repair_tns $setup_repair_tns_percent -max_passes $global_route_repair_passes
}
if {$hold_repair} {
    repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
}
global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $report_dir/5_4_congestion_repair_timing.rpt

check_placement -verbose
global_connect
estimate_parasitics -global_routing
report_stage $report_dir/5_4_global_route.txt
source flow/clock_guides.tcl
write_guides $build_dir/5_4_route.guide
write_db $build_dir/5_4_global_route.odb
