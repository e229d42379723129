source flow/settings.tcl
set open_database $::env(REPORT_DATABASE)
source flow/open.tcl

set mode $::env(REPORT_MODE)
set stage [file rootname [file tail $open_database]]
read_constraints $::env(REPORT_SDC)
estimate_parasitics -placement

# ENDPOINT CHECK
# The timer lists an endpoint that only an unclocked input reaches (the reset synchronizers) as
# unconstrained even where a set_max_delay from that input bounds it, so a listed endpoint with a
# timed path counts as constrained. Any line that is not understood fails the check.
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock
set listing [utl::redirectStringEnd]
set section ""
set unconstrained {}
set unclocked {}
set bounded 0
set unread {}
foreach line [split [string trim $listing] \n] {
    if {[regexp {^Warning: There (is|are) \d+ (unconstrained endpoints?|register/latch pins? with no clock)} $line -> verb kind]} {
        set section [lindex $kind 0]
    } elseif {$section ne "" && [regexp {^\s+(\S+)$} $line -> name]} {
        if {$section eq "register/latch"} {
            lappend unclocked $name
            continue
        }
        set endpoint [get_pins -quiet $name]
        if {[llength $endpoint] == 0} {
            set endpoint [get_ports -quiet $name]
        }
        if {[llength $endpoint] > 0 && ![catch {find_timing_paths -to $endpoint -path_delay max} paths] &&
            [llength $paths] > 0} {
            incr bounded
        } else {
            lappend unconstrained $name
        }
    } elseif {$line ne ""} {
        lappend unread $line
    }
}
utl::teeFileBegin $report_dir/${stage}_[string tolower $mode].txt

# CONSTRAINTS
puts "mode $mode, constraints $::env(REPORT_SDC), database $open_database"
check_setup -verbose
set constrained [expr {[llength $unconstrained] + [llength $unclocked] + [llength $unread] == 0}]
puts "unconstrained endpoints: [llength $unconstrained] [lrange $unconstrained 0 9]"
puts "endpoints bounded only by set_max_delay: $bounded"
puts "unclocked register pins: [llength $unclocked] [lrange $unclocked 0 9]"
puts "unread check_setup lines: [llength $unread] [lrange $unread 0 4]"

# SLACK
# Setup at SS, hold at FF and SS; clocks are ideal before the tree is built.
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -scenes ss -group_path_count $report_path_count \
    -fields {slew capacitance fanout} -digits 1
report_checks -path_delay min -scenes ff -group_path_count $report_path_count -digits 1
report_checks -path_delay min -scenes ss -group_path_count 5 -digits 1
report_check_types -violators -max_slew -max_capacitance -max_fanout

# PATH SHAPES
# Unit of a register or port: the instance path down to a unit of the core.
proc unit_of {pin} {
    if {[string first / $pin] < 0} {
        return "(port)"
    }
    set parts [split [string map {\\ {}} [file dirname $pin]] .]
    if {[llength $parts] == 1} {
        return "(top)"
    }
    if {[lindex $parts 0] eq "u_core" && [llength $parts] > 2} {
        return [join [lrange $parts 0 1] .]
    }
    return [lindex $parts 0]
}

# Scan inputs share the D net until the chains are stitched, so they are left out here.
puts [format "%-9s %-6s %-30s %-30s %s" slack levels from_unit to_unit endpoint]
set rows 0
foreach path_end [find_timing_paths -path_delay max -scenes ss -group_path_count [expr {2 * $report_path_count}] -sort_by_slack] {
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    if {[string match */SI $end] || [incr rows] > $report_path_count} {
        continue
    }
    set levels -1
    set counting 0
    foreach pin [lreverse [[$path_end path] pins]] {
        if {[get_full_name $pin] eq $start} {
            set counting 1
        }
        if {$counting && [get_property $pin direction] eq "output"} {
            incr levels
        }
    }
    puts [format "%-9.1f %-6d %-30s %-30s %s" [get_property $path_end slack] [expr {max($levels, 0)}] \
        [unit_of $start] [unit_of $end] $end]
}

# AREA
report_design_area
set slvt 0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} {
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
puts [format "cells %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / max(1, $cells)}]]

utl::teeFileEnd
if {!$constrained && [info exists ::env(REPORT_STRICT)]} {
    error "report: $mode has unconstrained endpoints, unclocked registers or unread check lines"
}
