source flow/settings.tcl

set database $::env(LEVELS_DATABASE)
set mode [expr {[info exists ::env(LEVELS_MODE)] ? $::env(LEVELS_MODE) : "FAST"}]
set corner [expr {[info exists ::env(LEVELS_CORNER)] ? $::env(LEVELS_CORNER) : "SS"}]
set_thread_count $thread_count

# DESIGN
if {![file exists $database]} {
    error "levels: database $database not found"
}
foreach lib [concat [cell_libs $corner] $macro_libs] {
    read_liberty $lib
}
read_db $database
set block [ord::get_db_block]

# TIMING
# The switch's leg muxes are cut as in the insertion and skew script, so that only the tree
# arrivals count.
set ::clock_tree_built 1
read_sdc constraints/dqp_[string tolower $mode].sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(LEVELS_SPEF)] && $::env(LEVELS_SPEF) ne ""} {
    read_spef $::env(LEVELS_SPEF)
} else {
    source $platform_dir/setRC.tcl
    if {[info exists ::env(LEVELS_CLOCK_LAYER)] && $::env(LEVELS_CLOCK_LAYER) ne ""} {
        set_wire_rc -clock -layer $::env(LEVELS_CLOCK_LAYER)
    }
    estimate_parasitics -placement
}
set_disable_timing [get_cells {u_clock_switch.u_fast_leg_mux.* u_clock_switch.u_slow_leg_mux.*}]

proc arrival {pin_name} {
    set pin [get_pins $pin_name]
    return [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc load_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins $iterm
        }
    }
    return $pins
}

# LEVELS
# Levels are counted from the output gate. A clock cell passes the clock on to the next level, and
# every other pin on a tree net is a sink.
set root [[[$block findInst u_clock_switch.u_output_gate] findITerm Y] getNet]
set level 0
set nets [list $root]
set sinks {}
set level_cells {}
while {[llength $nets] > 0} {
    set next {}
    set cells {}
    foreach net $nets {
        foreach iterm [load_pins $net] {
            set master [[$iterm getInst] getMaster]
            set master_name [$master getName]
            if {![$master isBlock] && ([string match BUF* $master_name] || [string match ICG* $master_name]
                    || [string match INV* $master_name])} {
                set output [[$iterm getInst] findITerm [expr {[string match ICG* $master_name] ? "GCLK" : "Y"}]]
                if {[$output getNet] ne "NULL"} {
                    lappend next [$output getNet]
                    lappend cells $output
                }
            } elseif {([$master isBlock] || [[$iterm getMTerm] getName] eq "CLK")
                    && ![string match u_clock_switch.* [[$iterm getInst] getName]]} {
                lappend sinks [list $level $iterm]
            }
        }
    }
    if {[llength $cells] > 0} {
        incr level
        lappend level_cells $level $cells
    }
    set nets $next
}

puts "levels: $mode $corner $database"
puts [format "%-6s %6s %-28s %9s %9s %9s %9s" level cells masters "late min" "late max" "early min" "slew max"]
lassign [arrival u_clock_switch.u_output_gate/Y] late early
puts [format "%-6s %6d %-28s %9.1f %9.1f %9.1f %9.1f" 0 1 [[[$block findInst u_clock_switch.u_output_gate] getMaster] getName] \
    $late $late $early [get_property [get_pins u_clock_switch.u_output_gate/Y] slew_max]]
foreach {level cells} $level_cells {
    set late_min 1e9
    set late_max 0
    set early_min 1e9
    set slew_max 0
    set masters {}
    foreach output $cells {
        lassign [arrival [pin_name $output]] late early
        set slew_max [expr {max($slew_max, [get_property [get_pins [pin_name $output]] slew_max])}]
        set late_min [expr {min($late_min, $late)}]
        set late_max [expr {max($late_max, $late)}]
        set early_min [expr {min($early_min, $early)}]
        dict incr masters [regsub {_ASAP7_75t_} [[[$output getInst] getMaster] getName] {_}]
    }
    set names {}
    dict for {name count} $masters {
        lappend names $name:$count
    }
    puts [format "%-6s %6d %-28s %9.1f %9.1f %9.1f %9.1f" $level [llength $cells] [join [lrange $names 0 2] " "] \
        $late_min $late_max $early_min $slew_max]
}

# SINKS BY DEPTH
set by_depth {}
set latest ""
set latest_arrival 0
set earliest ""
set earliest_arrival 1e9
set slew_worst 0
set slew_pin ""
foreach entry $sinks {
    lassign $entry depth iterm
    lassign [arrival [pin_name $iterm]] late early
    set slew [get_property [get_pins [pin_name $iterm]] slew_max]
    if {$slew > $slew_worst} {
        set slew_worst $slew
        set slew_pin [pin_name $iterm]
    }
    if {$late eq "" || $late > 1e6} {
        continue
    }
    dict lappend by_depth $depth [list $late $early]
    if {$late > $latest_arrival} {
        set latest_arrival $late
        set latest $iterm
    }
    if {$early < $earliest_arrival} {
        set earliest_arrival $early
        set earliest $iterm
    }
}
puts [format "%-6s %6s %9s %9s %9s" depth sinks "late max" "early min" spread]
foreach depth [lsort -integer [dict keys $by_depth]] {
    set late_max 0
    set early_min 1e9
    foreach pair [dict get $by_depth $depth] {
        set late_max [expr {max($late_max, [lindex $pair 0])}]
        set early_min [expr {min($early_min, [lindex $pair 1])}]
    }
    puts [format "%-6s %6d %9.1f %9.1f %9.1f" $depth [llength [dict get $by_depth $depth]] $late_max $early_min \
        [expr {$late_max - $early_min}]]
}

puts [format "worst sink slew %.1f ps at %s" $slew_worst [string map {\\ {}} $slew_pin]]

# WORST AND BEST PATHS
# Each line is a pin on the path, with its late and early arrival and the placed distance from the
# previous pin in um.
proc trace {sink} {
    global block
    set path {}
    set iterm $sink
    while {1} {
        set net [$iterm getNet]
        set driver [driver_of $net]
        if {$driver eq ""} {
            break
        }
        set path [linsert $path 0 $driver $iterm]
        set inst [$driver getInst]
        if {[$inst getName] eq "u_clock_switch.u_output_gate"} {
            break
        }
        set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
        if {$input eq "NULL"} {
            break
        }
        set iterm $input
    }
    set previous ""
    foreach iterm $path {
        lassign [arrival [pin_name $iterm]] late early
        lassign [$iterm getAvgXY] found x y
        set distance [expr {$previous eq "" ? 0 : (abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])) / 1000.0}]
        puts [format "  %-60s %-18s %7.1f %7.1f %6.1f" [string map {\\ {}} [pin_name $iterm]] \
            [regsub {_ASAP7_75t_} [[[$iterm getInst] getMaster] getName] {_}] $late $early $distance]
        set previous [list $x $y]
    }
}
puts "latest sink"
trace $latest
puts "earliest sink"
trace $earliest
