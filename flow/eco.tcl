source flow/settings.tcl
source flow/backend_settings.tcl

# ROUTED ECO
# The last repairs on the routed block, with new and resized cells routed by detailed_route on
# the nets that they change. Three steps, each a session of its own:
#   shift   reads SHIFT and lists the pins whose hold at FF is under the margin (the functional
#           modes hold scan_enable low, so the repair session cannot see those paths);
#   repair  reads FAST, repairs the test enable nets' slew with scan_enable free, setup, hold,
#           and puts delay buffers ahead of the listed SHIFT pins; then routes the changed nets;
#   report  reads one mode and reports it.
# The timer in one session keeps the constants of every mode it has read (STA-1521 on every SE
# pin with SHIFT beside FAST), and the port budgets refuse a second clock on a port, hence the
# sessions. Parasitics come from a SPEF written by a session of its own (flow/extract.tcl): an
# extraction re-encodes the wires of the database in its session and drops the router's patches.
set step $::env(ECO_STEP)
switch $step {
    shift {
        set open_database $::env(ECO_DATABASE)
        set mode SHIFT
    }
    repair {
        set open_database $::env(ECO_DATABASE)
        set mode FAST
    }
    report {
        set open_database $::env(ECO_DATABASE)
        set mode $::env(ECO_MODE)
    }
    droute {
        set open_database $build_dir/5_7_eco_route_global_route.odb
        set mode FAST
    }
    default {
        error "eco: unknown step $step"
    }
}
source flow/open.tcl
set block [ord::get_db_block]
set started [clock seconds]

proc elapsed {name} {
    global started
    puts [format "eco: %-28s %5d s" $name [expr {[clock seconds] - $started}]]
    set started [clock seconds]
}

# DETAILED ROUTE
# A session of its own on the repaired database, whose guides the incremental global route left
# in it. Only the nets without wires are routed; the rest keep theirs. The router can stop with
# DRT-1231 (a pin without an access point) at a cell next to a new one, on a net that the repair
# did not touch (u_core.u_queue_table.g_entry[144].u_entry.rst_reg/SE, run 16). The nets of
# every cell so named lose their wires too, and the route is run again, up to
# eco_route_attempts times.
if {$step eq "droute"} {
    set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
    # With the old wires kept, run 16's route stayed at 4,348 violations (shorts and end-of-line
    # spacing between the new nets and old wires) through 64 iterations. With
    # eco_route_rip_all, every signal and clock net loses its wires and is routed again from the
    # guides that the incremental global route left.
    if {$eco_route_rip_all} {
        set ripped 0
        foreach net [$block getNets] {
            if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr ripped
            }
        }
        puts "eco: wires of $ripped nets removed; all are routed from their guides"
    }
    set handled [dict create]
    for {set attempt 1} {1} {incr attempt} {
        set failed [catch {
            detailed_route \
                -output_drc $report_dir/5_7_eco_route_drc.rpt \
                -droute_end_iter $detailed_route_iterations \
                -verbose 1
        } message]
        if {!$failed} {
            break
        }
        if {![string match *DRT-1231* $message] || $attempt >= $eco_route_attempts} {
            error "eco: detailed route failed on attempt $attempt: $message"
        }
        set log [open $::env(ECO_LOG) r]
        set text [read $log]
        close $log
        set unrouted 0
        set new_pins 0
        foreach {match pin_name} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
            if {[dict exists $handled $pin_name]} {
                continue
            }
            dict set handled $pin_name 1
            incr new_pins
            # The database keeps the escapes of the names; the log prints them too.
            regexp {^(.*)/[^/]+$} $pin_name -> inst_name
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                set inst [$block findInst [string map {\\ {}} $inst_name]]
            }
            if {$inst eq "NULL"} {
                error "eco: no cell for pin $pin_name"
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                    incr unrouted
                }
            }
        }
        if {$new_pins == 0} {
            error "eco: DRT-1231 on attempt $attempt, but no new pin is named in $::env(ECO_LOG)"
        }
        puts "eco: attempt $attempt stopped at $new_pins pins without access; wires of $unrouted nets removed"
    }
    set violations [detailed_route_num_drvs]
    puts "eco: detailed route in $attempt attempts, $violations violations"
    elapsed detailed_route
    if {$violations > 0} {
        error "eco: $violations routing violations"
    }
    write_db $build_dir/5_7_eco_route.odb
    exit
}

# PARASITICS
# The kit has one set of extraction rules, so both scenes read the same SPEF. The constraints
# are read after it, since the port budgets measure the tree as loaded then.
read_spef $::env(ECO_SPEF)
elapsed parasitics

set ::clock_tree_built 1
read_constraints $::env(SDC_$mode)
set_propagated_clock [all_clocks]
set_dont_use $place_dont_use_cells
elapsed constraints

proc report_stage {file} {
    global mode
    utl::teeFileBegin $file
    puts "mode $mode"
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
    puts "setup violators: [llength [find_timing_paths -path_delay max -scenes ss -group_path_count 100000 -slack_max 0]]"
    puts "hold violators: [llength [find_timing_paths -path_delay min -scenes ff -group_path_count 100000 -slack_max 0]]"
    report_checks -path_delay max -scenes ss -digits 1
    report_checks -path_delay min -scenes ff -digits 1
    report_check_types -violators -max_slew -max_capacitance -max_fanout
    report_design_area
    utl::teeFileEnd
}

if {$step eq "report"} {
    report_stage $::env(ECO_REPORT)
    elapsed report
    exit
}

# SHIFT HOLD LIST
# Each endpoint whose hold at FF fails in SHIFT, with its slack in ps. A port's
# endpoint is listed as the input pin of the cell that drives the port (its port buffer).
if {$step eq "shift"} {
    if {$open_corners ne "ff"} {
        error "eco: the SHIFT list is made with FF alone (OPEN_CORNERS=ff)"
    }
    utl::teeFileBegin $report_dir/5_7_eco_shift_before.txt
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
    report_checks -path_delay min -digits 1
    utl::teeFileEnd
    set list [open $::env(ECO_SHIFT_LIST) w]
    set listed 0
    foreach path [find_timing_paths -path_delay min -scenes ff -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max 0] {
        set pin [get_property $path endpoint]
        set slack [get_property $path slack] ;# ps, the constraints' unit
        set name [get_full_name $pin]
        if {[get_property $pin is_port]} {
            set bterm [$block findBTerm $name]
            set driver ""
            foreach iterm [[$bterm getNet] getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver $iterm
                }
            }
            if {$driver eq ""} {
                error "eco: no driver for port $name"
            }
            set inputs {}
            foreach iterm [[$driver getInst] getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend inputs "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
                }
            }
            if {[llength $inputs] != 1} {
                error "eco: the driver of port $name has [llength $inputs] inputs"
            }
            set name [lindex $inputs 0]
        }
        puts $list [format "%s %.1f" $name $slack]
        incr listed
    }
    close $list
    puts "eco: $listed SHIFT endpoints fail hold at FF"
    exit
}

# SNAPSHOT
# Each cell's master and location, and each net's pins, before the repair.
proc cell_key {master} {
    regsub {_ASAP7_75t_(L|R|SL)$} [$master getName] {} base
    return $base
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
}

proc snapshot {} {
    global block cells nets
    set cells [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [cell_key [$inst getMaster]] {*}[$inst getLocation]]
    }
    set nets [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] [net_pins $net]
        }
    }
}

# A cell that kept its footprint and its place is held by LOCKED while the placer legalizes the
# new and resized ones, and released to PLACED after it.
proc legalize {} {
    global block cells
    set held {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells $name]} {
            continue
        }
        if {[dict get $cells $name] eq [list [cell_key [$inst getMaster]] {*}[$inst getLocation]]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    global_connect
    puts "eco: [llength $held] cells held in place"
}

# A net loses its wires when its pins changed or one of its cells moved or changed footprint.
# A swap to another threshold voltage keeps the footprint and the pins, so its wires stay.
proc unroute_changed {} {
    global block cells nets
    set changed 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
            continue
        }
        set name [$net getName]
        set stale [expr {![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net]}]
        if {!$stale} {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set name [$inst getName]
                if {![dict exists $cells $name] ||
                    [dict get $cells $name] ne [list [cell_key [$inst getMaster]] {*}[$inst getLocation]]} {
                    set stale 1
                    break
                }
            }
        }
        if {$stale} {
            odb::dbWire_destroy [$net getWire]
            incr changed
        }
    }
    puts "eco: wires of $changed nets removed for routing"
}

proc slvt_share {} {
    global block
    set cells 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
            continue
        }
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
    return [expr {double($slvt) / $cells}]
}

snapshot
elapsed snapshot
report_stage $report_dir/5_7_eco_route_before.txt
elapsed "report before"

# Only the nets that change from here on are routed again, globally and in detail.
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
set_global_routing_layer_adjustment $signal_layer_min-$signal_layer_max $global_route_adjustment
global_route -start_incremental

# TEST ENABLE SLEW
# FAST holds scan_enable and scan_mode low, and a net held constant is not repaired. After
# routing, run 15's test enable nets reached 0.464 ns at the gate clones' SE pins (limit 0.32),
# so they are repaired here with both free, then held low again.
unset_case_analysis [get_ports {scan_enable scan_mode}]
puts "eco: with scan_enable free, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
repair_design -slew_margin $balance_slew_margin -cap_margin $balance_slew_margin
puts "eco: after repair, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
set_case_analysis 0 [get_ports {scan_enable scan_mode}]
elapsed repair_design

# SETUP REPAIR
# Sizing, threshold-voltage swaps, pin swaps and buffers only: gate cloning would add logic.
repair_timing -setup -skip_gate_cloning -setup_margin $eco_setup_margin \
    -repair_tns $eco_setup_tns_percent -max_passes $eco_setup_passes
elapsed "repair_timing -setup"

# HOLD REPAIR
repair_timing -hold -hold_margin $eco_hold_margin -allow_setup_violations
elapsed "repair_timing -hold"

# SHIFT HOLD
# Delay buffers ahead of each listed pin, enough for the margin at the assumed delay per buffer.
# The pins are scan inputs and scan_out port buffers, which FAST does not time.
set shift_buffers 0
set list [open $::env(ECO_SHIFT_LIST) r]
foreach line [split [string trim [read $list]] "\n"] {
    if {$line eq ""} {
        continue
    }
    if {[llength $line] != 2 || ![string is double [lindex $line 1]]} {
        error "eco: cannot read '$line' in $::env(ECO_SHIFT_LIST)"
    }
    lassign $line name slack
    set pin [get_pins [string map {\[ \\\[ \] \\\]} $name]]
    if {[llength $pin] != 1} {
        error "eco: $name matches [llength $pin] pins"
    }
    set count [expr {int(ceil(($eco_hold_margin - $slack) / $eco_shift_buffer_delay))}]
    if {$count < 1 || $count > 8} {
        error "eco: $count delay buffers for $name (slack $slack ps) is outside 1 to 8"
    }
    set inst [[sta::sta_to_db_pin $pin] getInst]
    for {set i 0} {$i < $count} {incr i} {
        # Named here: without -buffer_name, insert_buffer crashed in makeNewInstName (signal 11).
        insert_buffer -buffer_cell $eco_shift_buffer -load_pins $pin -location [$inst getLocation] \
            -buffer_name eco_shift_hold_$shift_buffers -net_name eco_shift_hold_net_$shift_buffers
        incr shift_buffers
    }
    puts [format "eco: %d delay buffers ahead of %s (SHIFT hold %.1f ps)" $count $name $slack]
}
close $list
puts "eco: $shift_buffers delay buffers for SHIFT hold"
elapsed "SHIFT hold"

set share [slvt_share]
puts [format "eco: SLVT %.1f%% of cells" [expr {100 * $share}]]
if {$share > $eco_slvt_share_max} {
    error [format "eco: SLVT share %.1f%% is over %.0f%%" [expr {100 * $share}] [expr {100 * $eco_slvt_share_max}]]
}

legalize
elapsed legalization
report_stage $report_dir/5_7_eco_route_repair.txt
unroute_changed
global_route -end_incremental -congestion_report_file $report_dir/5_7_eco_route_congestion.rpt
elapsed "incremental global_route"

write_db $build_dir/5_7_eco_route_global_route.odb
