source flow/settings.tcl
source flow/backend_settings.tcl
set open_database $::env(FINISH_DATABASE)
source flow/open.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC_FAST)
set_propagated_clock [all_clocks]

# FILL
# Every row is filled, since the kit's deck reads an empty site as a well gap.
filler_placement $fill_cells
check_placement -verbose
global_connect

# CHECKS
check_antennas -report_file $report_dir/6_antenna.txt
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        puts "finish: [$net getName] has no wire"
        incr unrouted
    }
}
if {$unrouted > 0} {
    error "finish: $unrouted nets are not routed"
}

# OUTPUTS
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
report_design_area

