source flow/settings.tcl
source flow/backend_settings.tcl
set view_dir $::env(VIEW_DIR)
set_thread_count $thread_count
file mkdir $view_dir $report_dir

# ABSTRACT, NETLIST AND PARASITICS
if {![info exists ::env(VIEW_MODE)]} {
    read_db $build_dir/6_final.odb

    # The abstract obstructs every occupied layer over the whole outline. M9 holds only the supply
    # straps, which are the pins, so its obstruction is taken out to leave them open to the top.
    write_abstract_lef -bloat_occupied_layers $view_dir/dqp_top.lef
    set lef_file [open $view_dir/dqp_top.lef]
    set lef [read $lef_file]
    close $lef_file
    set obstruction_start [string first "\n  OBS\n" $lef]
    set obstruction_end [string first "\n  END\nEND $design_top" $lef]
    if {$obstruction_start < 0 || $obstruction_end < $obstruction_start} {
        error "views: no obstruction section in the abstract"
    }
    set obstructions [string range $lef $obstruction_start $obstruction_end]
    if {[regsub {\n    LAYER M9 ;\n( +RECT [^\n]*\n)+} $obstructions "\n" obstructions] != 1} {
        error "views: the abstract has no M9 obstruction to take out"
    }
    set lef [string replace $lef $obstruction_start $obstruction_end $obstructions]
    set lef_file [open $view_dir/dqp_top.lef w]
    puts -nonewline $lef_file $lef
    close $lef_file

    write_verilog $view_dir/dqp_top.v

    # The kit's rules hold one extraction model, so the SS, TT and FF files carry the same
    # parasitics and the corners differ in the cells' Liberty alone.
    set rules_file [open $platform_dir/rcx_patterns.rules]
    set rules [read $rules_file]
    close $rules_file
    if {![regexp -line {^DensityRate (\d+)} $rules -> model_count] || $model_count != 1} {
        error "views: expected one extraction model in rcx_patterns.rules"
    }
    source flow/cut_resistance.tcl
    define_process_corner -ext_model_index 0 rcx
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $view_dir/dqp_top_SS.spef
    foreach corner {TT FF} {
        file copy -force $view_dir/dqp_top_SS.spef $view_dir/dqp_top_$corner.spef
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
read_spef $view_dir/dqp_top_$corner.spef

# The model would count the boundary's driving cell into every arc from an input, clocks
# included, and the top puts its own drivers there. The constraints are read with
# set_driving_cell ignored, and the SDC view is written from the same session.
set dropped_drivers 0
rename ::set_driving_cell {}
proc ::set_driving_cell {args} {
    incr ::dropped_drivers
}

set ::clock_tree_built 1
read_sdc constraints/dqp_[string tolower $mode].sdc
set_propagated_clock [all_clocks]

utl::teeFileBegin $report_dir/7_routed_${mode}_${corner}.txt
puts "mode $mode, corner $corner, parasitics $view_dir/dqp_top_$corner.spef"
puts "set_driving_cell commands ignored: $dropped_drivers"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_clock_latency -digits 1
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1
utl::teeFileEnd

write_timing_model -library_name dqp_top_${mode}_${corner} -cell_name dqp_top $view_dir/dqp_top_${mode}_${corner}.lib
if {$corner eq "TT"} {
    write_sdc $view_dir/dqp_top_${mode}.sdc
}
