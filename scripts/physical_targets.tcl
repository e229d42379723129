source flow/settings.tcl

set database $::env(CHECK_DATABASE)
set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "FAST"}]
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "SS"}]
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set_thread_count $thread_count

proc verdict {status what} {
    puts "physical: $status $what"
    if {$status eq "FAIL"} {
        set ::failures 1
    }
}
set failures 0

# TARGETS
# Figures of the specification. Sign-off counts the cells, so the count here is only reported.
set utilization_target 0.53
set slvt_share_max 0.32
set insertion_max_ps 350.0
set skew_max_ps 80.0

# DESIGN
if {![file exists $database]} {
    verdict FAIL "database $database not found"
    exit 1
}
foreach lib [concat [cell_libs $corner] $macro_libs] {
    read_liberty $lib
}
read_db $database
set block [ord::get_db_block]
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
    source $::env(CHECK_EDIT)
}

# AREA AND SLVT SHARE
# Fillers and decaps fill space and are not counted. Tap cells count in the utilization, as in the
# plan, but not in the SLVT share or the cell count.
set core_area [expr {[[$block getCoreArea] area] / double([$block getDbUnitsPerMicron])**2}]
set cell_area 0.0
set cells 0
set slvt_cells 0
set macros 0
set unplaced 0
foreach instance [$block getInsts] {
    set master [$instance getMaster]
    set name [$master getName]
    if {[string match *FILLER* $name] || [string match *DECAP* $name]} {
        continue
    }
    if {![$instance isPlaced]} {
        incr unplaced
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double([$block getDbUnitsPerMicron])**2}]
    if {[string match TAPCELL* $name]} {
        continue
    }
    if {[$master isBlock]} {
        incr macros
    } elseif {[string match *_ASAP7_75t_SL $name]} {
        incr slvt_cells
    }
    incr cells
}
set utilization [expr {$cell_area / $core_area}]
set slvt_share [expr {$slvt_cells / double($cells - $macros)}]

# The 53% sized the outline at RTL freeze and is checked on the placed design (check-floorplan).
# Here the final figure is only reported, with the cells that each later stage added.
puts [format "physical: utilization %.1f%% of the core (the outline's %.0f%% is held at placement), %.0f of %.0f um2" \
    [expr {100 * $utilization}] [expr {100 * $utilization_target}] $cell_area $core_area]
set groups {
    tree   {clock_* clkbuf* clkload* *_clone*}
    hold   {hold*}
    repair {place* rebuffer* wire* load* split* eco* gate_skew*}
    ports  {input* output*}
    taps   {TAP* PHY*}
    scan   {scan*}
}
set group_cells {}
set group_area {}
foreach instance [$block getInsts] {
    set master [$instance getMaster]
    if {[string match *FILLER* [$master getName]] || [string match *DECAP* [$master getName]]} {
        continue
    }
    set group netlist
    dict for {name patterns} $groups {
        foreach pattern $patterns {
            if {[string match $pattern [$instance getName]]} {
                set group $name
                break
            }
        }
        if {$group ne "netlist"} {
            break
        }
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double([$block getDbUnitsPerMicron])**2}]
    dict incr group_cells $group
    dict set group_area $group [expr {([dict exists $group_area $group] ? [dict get $group_area $group] : 0.0) + $area}]
}
foreach group {netlist scan ports tree repair hold taps} {
    if {[dict exists $group_cells $group]} {
        puts [format "physical: cells %-7s %7d, %8.1f um2, %4.1f%% of the core" $group [dict get $group_cells $group] \
            [dict get $group_area $group] [expr {100 * [dict get $group_area $group] / $core_area}]]
    }
}
verdict [expr {$slvt_share <= $slvt_share_max ? "PASS" : "FAIL"}] [format "SLVT %.1f%% of cells (at most %.0f%%), %d of %d" \
    [expr {100 * $slvt_share}] [expr {100 * $slvt_share_max}] $slvt_cells [expr {$cells - $macros}]]
puts "physical: cells $cells with $macros macros (not judged here)"

# CLOCK TREE PRESENCE
# The output gate of the switch is the tree root. Without a tree it drives the registers directly,
# and no insertion delay or skew can be measured.
set gate [$block findInst u_clock_switch.u_output_gate]
if {$gate eq "NULL"} {
    verdict FAIL "clock tree: no instance u_clock_switch.u_output_gate"
    exit 1
}
set root [[$gate findITerm Y] getNet]
set root_loads [expr {[llength [$root getITerms]] - 1}]
if {$unplaced > 0} {
    verdict FAIL "clock tree: $unplaced instances are not placed"
    exit 1
}
if {$root_loads > 32} {
    verdict FAIL "clock tree: the output gate drives $root_loads pins directly, so there is no tree"
    exit 1
}

# TIMING
set ::clock_tree_built 1
read_sdc constraints/dqp_[string tolower $mode].sdc
set_propagated_clock [all_clocks]
if {$spef ne ""} {
    read_spef $spef
    set parasitics "SPEF"
} else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# The switch's leg flops are clocked ahead of the output gate and belong to no tree. Their test
# muxes are cut for this measurement only. Otherwise the legs' sinks would count, and the enable
# flops would carry the clock as data through the output gate and show as arrivals at every sink.
set legs [get_cells -quiet {u_clock_switch.u_fast_leg_mux.* u_clock_switch.u_slow_leg_mux.*}]
if {[llength $legs] == 0} {
    verdict FAIL "$mode $corner: no leg mux of the clock switch found"
    exit 1
}
set_disable_timing $legs

# Sinks are the register and macro clock pins of the tree clock
set latest 0.0
set latest_pin ""
set earliest 1e9
set earliest_pin ""
set sinks 0
foreach pin [all_registers -clock_pins -rise_clock $core_clock] {
    set pin_name [get_full_name $pin]
    if {[string match u_clock_switch.* $pin_name]} {
        continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq "" || $late > 1e6} {
        verdict FAIL "$mode $corner: no clock arrival at $pin_name"
        exit 1
    }
    incr sinks
    if {$late > $latest} {
        set latest $late
        set latest_pin $pin_name
    }
    if {$early < $earliest} {
        set earliest $early
        set earliest_pin $pin_name
    }
}
if {$sinks == 0} {
    verdict FAIL "$mode $corner: no sink of $core_clock"
    exit 1
}
set skew [expr {$latest - $earliest}]

# The same sinks without the 5% derate, since the top level applies its own derates to the
# latencies that it matches
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set plain_latest 0.0
set plain_earliest 1e9
foreach pin [all_registers -clock_pins -rise_clock $core_clock] {
    if {[string match u_clock_switch.* [get_full_name $pin]]} {
        continue
    }
    set plain_latest [expr {max($plain_latest, [get_property $pin arrival_max_rise])}]
    set plain_earliest [expr {min($plain_earliest, [get_property $pin arrival_min_rise])}]
}
puts [format "physical: %s %s without derate, insertion %.1f ps, skew %.1f ps" $mode $corner $plain_latest \
    [expr {$plain_latest - $plain_earliest}]]
verdict [expr {$latest <= $insertion_max_ps ? "PASS" : "FAIL"}] [format "%s %s insertion %.1f ps (at most %.0f) at %s, %d sinks, %s" \
    $mode $corner $latest $insertion_max_ps $latest_pin $sinks $parasitics]
verdict [expr {$skew <= $skew_max_ps ? "PASS" : "FAIL"}] [format "%s %s skew %.1f ps (at most %.0f), late %.1f at %s, early %.1f at %s" \
    $mode $corner $skew $skew_max_ps $latest $latest_pin $earliest $earliest_pin]

exit $failures
