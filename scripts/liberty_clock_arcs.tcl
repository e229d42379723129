source flow/settings.tcl
source flow/backend_settings.tcl
set open_database $::env(ARCS_DATABASE)
set mode $::env(ARCS_MODE)
set view_dir $::env(ARCS_VIEWS)
source flow/open.tcl

# PARASITICS
# One corner in each session, as the models were written, since with several corners loaded the
# latencies of the later corners come out differently.
if {[llength $open_corners] != 1} {
    error "liberty_clock_arcs: one corner per session expected, OPEN_CORNERS is $open_corners"
}
read_spef $view_dir/dqp_top_[string toupper $open_corners].spef

# CONSTRAINTS
# As flow/views.tcl reads them for the models. The model writer leaves the derates out, so they are
# taken out here too before the latencies are read.
rename ::set_driving_cell {}
proc ::set_driving_cell {args} {}
set ::clock_tree_built 1
read_constraints constraints/dqp_[string tolower $mode].sdc
set_propagated_clock [all_clocks]
unset_timing_derate

# TRACE
# The sink's active edge is the clock edge of its setup checks, or of its clock-to-output arcs.
proc active_edge {pin} {
    set edges {}
    foreach role {setup {Reg Clk to Q}} {
        set iterator [[lindex [$pin vertices] 0] out_edge_iterator]
        while {[$iterator has_next]} {
            set edge [$iterator next]
            if {[$edge role] eq $role} {
                foreach arc [$edge timing_arcs] {
                    lappend edges [dict get {^ rise v fall rise rise fall fall} [$arc from_edge_name]]
                }
            }
        }
        $iterator finish
        if {[llength $edges] > 0} {
            break
        }
    }
    set edges [lsort -unique $edges]
    return [expr {[llength $edges] == 1 ? $edges : "-"}]
}

proc cell_name {pin} {
    return [get_full_name [get_cells -of_objects $pin]]
}

proc master_name {pin} {
    return [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]
}

# The latest (or earliest) path of the clock edge to the sink, as the latency report found it
proc trace {clock corner source_edge sink_edge bound sink_name latency} {
    set fields [list $::mode $corner [get_full_name $clock] $source_edge $sink_edge $bound $latency $sink_name]
    set sink [get_pins -quiet $sink_name]
    if {[llength $sink] != 1} {
        return [concat $fields none - - - - - - -]
    }
    set edge_time [lindex [$clock waveform] [expr {$source_edge eq "rise" ? 0 : 1}]]
    set mark [dict get {rise ^ fall v} $source_edge]
    set best ""
    set iterator [[lindex [$sink vertices] 0] path_iterator $sink_edge $bound]
    while {[$iterator has_next]} {
        set path [$iterator next]
        if {![regexp {^\d+ (\S+) [\^v](min|max) (\S+) ([\^v])} [$path tag] -> scene path_bound path_clock path_mark]} {
            continue
        }
        if {$scene ne $corner || $path_clock ne [get_full_name $clock] || $path_mark ne $mark} {
            continue
        }
        set arrival [$path arrival]
        if {$best eq "" || ($bound eq "max" && $arrival > $best_arrival) || ($bound eq "min" && $arrival < $best_arrival)} {
            set best $path
            set best_arrival $arrival
            set best_tag [$path tag]
        }
    }
    $iterator finish
    if {$best eq ""} {
        return [concat $fields none - - - - - - -]
    }
    set path_latency [format %.3f [expr {($best_arrival - $edge_time) * 1e12}]]
    set kind [expr {[string match "*(clock *" $best_tag] ? "clock" : "data"}]

    # Cells along the path, the register that launches a data path, and the arcs that invert
    set pins [lreverse [$best pins]]
    set start [lindex $pins 0]
    set cells {}
    set inverting {}
    foreach from [lrange $pins 0 end-1] to [lrange $pins 1 end] {
        if {[$from is_top_level_port] || [$to is_top_level_port] || [cell_name $from] ne [cell_name $to]} {
            continue
        }
        foreach edge [get_timing_edges -from $from -to $to] {
            if {[$edge role] eq "Reg Clk to Q"} {
                set start $to
                set cells {}
                set inverting {}
            } elseif {[$edge sense] ne "positive_unate"} {
                lappend inverting "[cell_name $from]:[master_name $from]:[$edge sense]"
            }
        }
        if {$start ne $to} {
            lappend cells [cell_name $from]
        }
    }
    set start_master [expr {[$start is_top_level_port] ? "port" : [master_name $start]}]
    set via [expr {$kind eq "data" && [llength $cells] ? [join [lrange $cells 0 2] ","] : "-"}]
    if {$kind eq "data"} {
        set inverting {}
    }
    return [concat $fields $kind $path_latency [master_name $sink] [active_edge $sink] [get_full_name $start] \
        $start_master [expr {[llength $inverting] ? [join $inverting ","] : "-"}] $via]
}

# LATENCIES
# The report names the sink of the earliest and latest latency of each pair of edges, which are the
# figures that the model writer puts in the clock tree arcs.
foreach clock [all_clocks] {
    set ports [get_property $clock sources]
    if {[llength $ports] != 1 || ![[lindex $ports 0] is_top_level_port]} {
        continue
    }
    foreach corner $open_corners {
        utl::redirectStringBegin
        report_clock_latency -clock $clock -scene $corner -include_internal_latency -digits 3
        set text [utl::redirectStringEnd]
        set pair ""
        set bound ""
        foreach line [split $text \n] {
            if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> source_edge sink_edge]} {
                set pair [list $source_edge $sink_edge]
                set bound min
            } elseif {$pair ne "" && [regexp {^\s*(-?[\d.]+)\s+network latency (\S+)$} $line -> latency sink_name]} {
                puts "trace\t[join [trace $clock $corner {*}$pair $bound $sink_name $latency] \t]"
                set bound max
            } elseif {[regexp {^Clock |^\s+min\s+max$|source latency|liberty clock tree delay|^-+$|latency$|skew$|^\s*$} $line]} {
                continue
            } else {
                puts "liberty_clock_arcs: unread line in the latency report: $line"
            }
        }
    }
}
puts "liberty_clock_arcs: done"
