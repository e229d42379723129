source flow/settings.tcl
source flow/backend_settings.tcl

# INPUTS
set open_database $::env(ENDPOINT_DATABASE)
if {![file exists $open_database]} {
    error "endpoint_classes: database $open_database does not exist"
}
set spef [expr {[info exists ::env(ENDPOINT_SPEF)] ? $::env(ENDPOINT_SPEF) : ""}]
if {$spef ne "" && ![file exists $spef]} {
    error "endpoint_classes: parasitics $spef do not exist"
}
set output_file $::env(ENDPOINT_OUTPUT)
set threshold [expr {[info exists ::env(ENDPOINT_THRESHOLD)] ? $::env(ENDPOINT_THRESHOLD) : 25.0}]
set path_dir [expr {[info exists ::env(ENDPOINT_PATHS)] ? $::env(ENDPOINT_PATHS) : ""}]
set sdc_file [expr {[info exists ::env(SDC_FAST)] ? $::env(SDC_FAST) : "constraints/dqp_fast.sdc"}]

# Setup is read at SS alone, as sign-off reads it. A second corner in the session moves the
# propagated clock latencies.
set ::env(OPEN_CORNERS) ss
source flow/open.tcl

# PARASITICS AND CONSTRAINTS
# The port budgets measure the tree when the constraints are read, so the parasitics come first.
if {$spef ne ""} {
    read_spef $spef
    set parasitics "extracted from $spef"
} else {
    set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
    estimate_parasitics -global_routing
    set parasitics "global route estimate"
}
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]

# CLASSES
# The first class whose pattern matches the capture register takes the endpoint.
set classes {
    a "line cache bank address"   {u_core.u_line_cache.bank_address* u_core.u_line_cache.d2_address_use_reg*
                                   u_core.u_line_cache.d2_queue_reg* u_core.u_line_cache.d2_other_address*}
    b "pointer address"           {u_core.u_line_cache.pointer_address* u_core.u_line_cache.d2_address_pointer_reg
                                   u_core.u_line_cache.d2_pointer_queue_reg*}
    c "bank enable and write"     {u_core.u_line_cache.g_bank*.u_bank.chip_enable_reg u_core.u_line_cache.g_bank*.u_bank.write_enable_reg
                                   u_core.u_line_cache.d2_use_reg* u_core.u_line_cache.d2_write_target_reg*
                                   u_core.u_line_cache.d2_read_*_here_reg*}
    d "write refused, committed"  {u_core.u_line_cache.write_refused_reg u_core.u_line_cache.write_committed_reg}
    e "pointer enable and write"  {u_core.u_line_cache.pointer_enable_reg u_core.u_line_cache.pointer_write_done_reg
                                   u_core.u_line_cache.d2_pointer_read_reg u_core.u_line_cache.d2_pointer_write_reg}
    f "event bits"                {events_reg* u_core.events_reg* u_core.status_stage_reg* u_core.status_valid_reg
                                   u_core.event_stage_reg*}
    g "command status"            {u_core.u_response.stage_status*}
    h "extension tracker"         {u_core.u_extension_tracker.*}
    i "queue table"               {u_core.u_queue_table.*}
}
# Outputs of the queue table reads: the D1 hit decision first, then the commit, retire, candidate,
# notice and pick reads.
set decision_nets {
    u_core.lookup_use* u_core.lookup_hit u_core.lookup_extension u_core.lookup_empty u_core.command_status*
    u_core.commit_fill_zero u_core.retire_space_one u_core.retire_tail* u_core.retire_rewrite
    u_core.candidate_count* u_core.candidate_space_one u_core.notice_read_count* u_core.notice_read_space_two
    u_core.pick_bank*
}

proc plain {name} {
    string map {\\ {}} $name
}

proc class_of {register} {
    global classes
    foreach {key title patterns} $classes {
        foreach pattern $patterns {
            if {[string match $pattern $register]} {
                return $key
            }
        }
    }
    return j
}

# ENDPOINTS
set worst_slack [expr {[sta::worst_slack_cmd max] * 1e12}]
set bands {0 10 25 50}
set limit [tcl::mathfunc::max $threshold 100]
set path_ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $limit -sort_by_slack]
set seen [dict create]
set rows {}
foreach path_end $path_ends {
    set pin [get_property $path_end endpoint]
    set endpoint [plain [get_full_name $pin]]
    if {[dict exists $seen $endpoint]} {
        continue
    }
    dict set seen $endpoint 1
    lappend rows [list [get_property $path_end slack] $endpoint $pin]
}

# PATH SHAPE
# Taken from the expanded report of the endpoint's worst path: start point, cells between the
# registers, data path delay, delay after the last queue table read, clock latencies (ps).
proc path_report {pin} {
    utl::redirectStringBegin
    report_checks -path_delay max -to $pin -format full_clock_expanded \
        -fields {input_pin slew cap net} -digits 1
    return [utl::redirectStringEnd]
}

proc shape_of {report endpoint} {
    global decision_nets
    regexp -line {^Startpoint: (\S+)} $report -> start
    set section launch
    set edges {}
    set launch ""
    set capture ""
    set last_pin_time ""
    set decision ""
    set decision_time ""
    set cells [dict create]
    set pessimism 0.0
    foreach line [split $report \n] {
        if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> delay time]} {
            lappend edges $time
            if {[llength $edges] == 2} {
                set section capture
            }
        } elseif {[regexp {data arrival time} $line]} {
            set section done
        } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock reconvergence pessimism} $line -> credit]} {
            set pessimism $credit
        } elseif {[regexp {^\s*(?:-?[\d.]+\s+)*?(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)} $line -> delay time pin cell]} {
            set instance [file dirname $pin]
            if {$section eq "launch"} {
                if {$launch ne ""} {
                    dict set cells $instance $cell
                }
                if {$launch eq "" && $instance eq $start} {
                    set launch $time
                    set start_instance $instance
                }
                set last_pin_time $time
                set end_time $time
            } elseif {$section eq "capture" && $instance eq [file dirname $endpoint] && $capture eq ""} {
                set capture [expr {$time - [lindex $edges 1]}]
            }
        } elseif {$section eq "launch" && $launch ne "" && [regexp {^\s+(\S+) \(net\)} $line -> net]} {
            foreach pattern $decision_nets {
                if {[string match $pattern $net]} {
                    set decision $net
                    set decision_time $last_pin_time
                }
            }
        }
    }
    if {$launch eq "" || $capture eq ""} {
        error "endpoint_classes: the path report of $endpoint was not understood"
    }
    dict unset cells $start_instance
    dict unset cells [file dirname $endpoint]
    set buffers 0
    dict for {instance cell} $cells {
        if {[string match BUF* $cell]} {
            incr buffers
        }
    }
    set data_delay [expr {$end_time - $launch}]
    if {$decision eq ""} {
        set after "no table read net on the path"
    } else {
        set after_delay [expr {$end_time - $decision_time}]
        set after [format "%.1f (%.0f%%) after %s" $after_delay [expr {100.0 * $after_delay / $data_delay}] $decision]
    }
    return [list $start [dict size $cells] $buffers $data_delay $after $launch $capture $pessimism]
}

# TABLE
set lines {}
proc say {text} {
    global lines
    lappend lines $text
    puts $text
}

say "scripts/endpoint_classes.tcl: database $open_database, parasitics $parasitics, constraints $sdc_file, SS alone"
say "worst setup slack [format %.1f $worst_slack] ps"
foreach band $bands {
    set count 0
    foreach row $rows {
        if {[lindex $row 0] < $band} {
            incr count
        }
    }
    say "endpoints under $band ps: $count"
}

set members [dict create]
foreach row $rows {
    if {[lindex $row 0] < $threshold} {
        dict lappend members [class_of [plain [file dirname [lindex $row 1]]]] $row
    }
}
say ""
say "endpoints under $threshold ps by class (worst path: start point, cells between the registers, data path, delay after the last queue table read net, launch and capture clock latency, in ps)"
say [format "%-2s %-26s %5s %8s  %s" class name count worst "worst path"]
foreach {key title patterns} [concat $classes {j "other" {}}] {
    if {![dict exists $members $key]} {
        say [format "%-2s %-26s %5d %8s" $key $title 0 -]
        continue
    }
    set worst [lindex [dict get $members $key] 0]
    set endpoint [lindex $worst 1]
    set report [path_report [lindex $worst 2]]
    lassign [shape_of $report $endpoint] start logic buffers data_delay after launch capture pessimism
    say [format "%-2s %-26s %5d %8.1f  %s to %s, %d cells (%d buffers), data %.1f, %s, launch %.1f, capture %.1f, pessimism %.1f" \
        $key $title [llength [dict get $members $key]] [lindex $worst 0] $start $endpoint \
        $logic $buffers $data_delay $after $launch $capture $pessimism]
    if {$path_dir ne ""} {
        file mkdir $path_dir
        set channel [open $path_dir/class_$key.txt w]
        puts -nonewline $channel $report
        close $channel
    }
}

if {[dict exists $members j]} {
    say ""
    say "class j registers"
    foreach row [dict get $members j] {
        say [format "%8.1f %s" [lindex $row 0] [lindex $row 1]]
    }
}

lappend lines "" "endpoints under $limit ps"
foreach row $rows {
    lappend lines [format "%8.1f %s %s" [lindex $row 0] [class_of [plain [file dirname [lindex $row 1]]]] [lindex $row 1]]
}
set channel [open $output_file w]
puts $channel [join $lines \n]
close $channel
