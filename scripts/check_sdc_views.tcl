source flow/settings.tcl
source flow/backend_settings.tcl
set open_database $::env(SDC_CHECK_DATABASE)
source flow/open.tcl
read_spef $::env(SDC_CHECK_SPEF)

# CONSTRAINTS
# The project's constraints are read as flow/views.tcl reads them: driving cells are left to the top,
# and the clocks are propagated. The SDC view is read as a top would read it, with nothing added.
set sdc_file $::env(SDC_CHECK_FILE)
puts "sdc_views: reading $sdc_file"
if {$::env(SDC_CHECK_SOURCE) eq "project"} {
    rename ::set_driving_cell {}
    proc ::set_driving_cell {args} {}
    set ::clock_tree_built 1
    read_constraints $sdc_file
    set_propagated_clock [all_clocks]
} else {
    read_sdc $sdc_file
}

# SLACK
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_tns -min -digits 3
puts "sdc_views: done"
