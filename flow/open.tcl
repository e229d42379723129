set_thread_count $thread_count
file mkdir $report_dir

# The kit's Liberty gives timing groups from output ports, which STA skips.
suppress_message STA 1212

# CORNERS
# Setup is judged at SS and hold at FF. The macros ship one typical view, which both corners read.
# A session that judges hold alone loads FF alone (OPEN_CORNERS=ff): with both loaded, a generated
# clock's latency mixes the corners, and hold at FF reads worse than in a session of one corner.
set open_corners [expr {[info exists ::env(OPEN_CORNERS)] ? $::env(OPEN_CORNERS) : {ss ff}}]
define_corners {*}$open_corners
suppress_message STA 1140
foreach corner $open_corners {
    foreach lib [concat [cell_libs [string toupper $corner]] $macro_libs] {
        read_liberty -corner $corner $lib
    }
}

# DESIGN
if {[info exists open_netlist]} {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    read_verilog $open_netlist
    link_design $design_top
} else {
    read_db $open_database
}

# PARASITICS
source $platform_dir/setRC.tcl
foreach {layer resistance} $upper_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance -capacitance 1e-10
}
# The platform's layer values read the critical long nets 11 to 14% light against this block's
# extraction (run 27), so estimates on routes take values fitted on the block itself.
source flow/layer_rc_fit.tcl

# CONSTRAINTS
# A constraint that matches nothing is an error, not a warning.
proc read_constraints {sdc_file} {
    if {![file exists $sdc_file]} {
        error "constraints: $sdc_file does not exist"
    }
    utl::redirectStringBegin
    set failed [catch {read_sdc $sdc_file} message]
    set output [utl::redirectStringEnd]
    puts -nonewline $output
    if {$failed} {
        error "constraints: $sdc_file: $message"
    }
    set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*not found} $output]
    if {$unmatched > 0} {
        error "constraints: $unmatched names in $sdc_file match nothing"
    }
}
