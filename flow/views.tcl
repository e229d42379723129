source flow/settings.tcl
source flow/backend_settings.tcl
set view_dir $::env(VIEW_DIR)
set_thread_count $thread_count
file mkdir $view_dir $report_dir

# ABSTRACT, NETLIST AND PARASITICS
if {![info exists ::env(VIEW_MODE)]} {
    read_db $build_dir/6_final.odb
    write_abstract_lef -bloat_occupied_layers $view_dir/dqp_top.lef
    write_verilog $view_dir/dqp_top.v
    define_process_corner -ext_model_index 0 rcx
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $view_dir/dqp_top.spef
    if {![file exists $view_dir/dqp_top.spef]} {
        error "views: no parasitics were extracted"
    }
    exit
}

# TIMING MODEL
# One corner is loaded, so the model's arcs come from that corner alone.
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set scene [string tolower $corner]
define_corners $scene
suppress_message STA 1212
suppress_message STA 1140
foreach lib [concat [cell_libs $corner] $macro_libs] {
    read_liberty $lib
}
read_db $build_dir/6_final.odb
read_spef $view_dir/dqp_top.spef

set ::clock_tree_built 1
read_sdc constraints/dqp_[string tolower $mode].sdc
set_propagated_clock [all_clocks]

utl::teeFileBegin $report_dir/7_routed_${mode}_${corner}.txt
puts "mode $mode, corner $corner, parasitics $view_dir/dqp_top.spef"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_clock_latency -digits 1
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1
utl::teeFileEnd

# The clock ports' driving cell would be counted into every arc of the model.
set_drive 0 [get_ports {core_fast core_slow mem_clk ring_clk scan_clk}]
write_timing_model -library_name dqp_top_${mode}_${corner} -cell_name dqp_top $view_dir/dqp_top_${mode}_${corner}.lib
if {$corner eq "TT"} {
    write_sdc $view_dir/dqp_top_${mode}.sdc
}
