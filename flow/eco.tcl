source flow/settings.tcl
source flow/backend_settings.tcl

# ROUTED ECO
# The last repairs on the routed block, with new and resized cells routed by detailed_route on
# the nets that they change. Steps, each a session of its own:
#   shift   reads SHIFT and lists the pins whose hold at FF is under the margin (the functional
#           modes hold scan_enable low, so the repair session cannot see those paths);
#   repair  reads FAST, repairs the test enable nets' slew with scan_enable free, setup, hold,
#           and puts delay buffers ahead of the listed SHIFT pins; then routes the changed nets
#           globally;
#   shift_buffers  puts the delay buffers ahead of the listed SHIFT pins on the repaired database
#           and routes them globally (second round, whose repair moves clock gates' clocks and so
#           lists SHIFT's misses after it);
#   droute  routes in detail;
#   report  reads one mode and reports it.
# The timer in one session keeps the constants of every mode it has read (STA-1521 on every SE
# pin with SHIFT beside FAST), and the port budgets refuse a second clock on a port, hence the
# sessions. Parasitics come from a SPEF written by a session of its own (flow/extract.tcl): an
# extraction re-encodes the wires of the database in its session and drops the router's patches.
#
# Rounds: ECO_NAME names the round's files (5_7_eco_route for the first, 5_8_eco_route for the
# second) and ECO_ROUND picks its settings (flow/backend_settings.tcl, sections ECO and ECO2).
set eco_name [expr {[info exists ::env(ECO_NAME)] ? $::env(ECO_NAME) : "5_7_eco_route"}]
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set eco_gate_skew 0
set eco_slew_upsize_rounds 0
set eco_slew_max_fanout 0
set eco_slew_session 0
set eco_slew_limit 320
set eco_slew_target_margin 0
set eco_slew_wide_fanout 0
set eco_slew_wide_margin 0
set eco_slew_dont_use {}
set eco_fresh_global_route 0
switch $eco_round {
    1 {}
    2 {
        dict for {key value} $eco2_settings {
            set eco_$key $value
        }
    }
    3 {
        dict for {key value} $eco_touch_settings {
            set eco_$key $value
        }
    }
    default {
        error "eco: unknown round $eco_round"
    }
}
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
    shift_buffers - slew - repeaters {
        set open_database $::env(ECO_DATABASE)
        set mode FAST
    }
    droute {
        set open_database $build_dir/${eco_name}_global_route.odb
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
    # The touch-up round puts its repeaters in without a global route (see REPEATERS), so the
    # block is routed globally anew here; the nets that kept their wires keep them.
    if {$eco_fresh_global_route} {
        set_global_routing_layer_adjustment $signal_layer_min-$signal_layer_max $global_route_adjustment
        global_route -congestion_iterations 100 -congestion_report_file $report_dir/${eco_name}_congestion.rpt
        elapsed "global_route"
    }
    # The incremental global route may have replaced the trunk and H-tree guides with its own.
    source flow/clock_guides.tcl
    set handled [dict create]
    for {set attempt 1} {1} {incr attempt} {
        set failed [catch {
            detailed_route \
                -output_drc $report_dir/${eco_name}_drc.rpt \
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
    write_db $build_dir/${eco_name}.odb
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

# Setup at SS and hold at FF, or at the one corner of a session with one (step slew).
proc report_stage {file} {
    global mode open_corners
    set late [expr {"ss" in $open_corners ? "ss" : [lindex $open_corners 0]}]
    set early [expr {"ff" in $open_corners ? "ff" : [lindex $open_corners 0]}]
    utl::teeFileBegin $file
    puts "mode $mode, setup at [string toupper $late], hold at [string toupper $early]"
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
    puts "setup violators: [llength [find_timing_paths -path_delay max -scenes $late -group_path_count 100000 -slack_max 0]]"
    puts "hold violators: [llength [find_timing_paths -path_delay min -scenes $early -group_path_count 100000 -slack_max 0]]"
    report_checks -path_delay max -scenes $late -digits 1
    report_checks -path_delay min -scenes $early -digits 1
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
    regsub {_route$} $eco_name {} eco_prefix
    utl::teeFileBegin $report_dir/${eco_prefix}_shift_before.txt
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

# insert_buffer takes its location in microns; the database gives database units. Run 18's first
# trial gave database units, and the legalizer then moved the new buffers 60 to 270 um.
proc microns {location} {
    set unit [[ord::get_db_block] getDbUnitsPerMicron]
    return [lmap value $location {expr {double($value) / $unit}}]
}

# Names of new cells carry the round, since each round's names must be new in the block.
set eco_tag [expr {$eco_round == 1 ? "eco" : "eco$eco_round"}]

# SHIFT HOLD
# Delay buffers ahead of each listed pin, enough for the margin at the assumed delay per buffer.
# The pins are scan inputs and scan_out port buffers, which FAST does not time.
proc shift_hold_buffers {list_file} {
    global eco_hold_margin eco_shift_buffer_delay eco_shift_buffer eco_tag
    set shift_buffers 0
    set list [open $list_file r]
    foreach line [split [string trim [read $list]] "\n"] {
        if {$line eq ""} {
            continue
        }
        if {[llength $line] != 2 || ![string is double [lindex $line 1]]} {
            error "eco: cannot read '$line' in $list_file"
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
            insert_buffer -buffer_cell $eco_shift_buffer -load_pins $pin -location [microns [$inst getLocation]] \
                -buffer_name ${eco_tag}_shift_hold_$shift_buffers -net_name ${eco_tag}_shift_hold_net_$shift_buffers
            incr shift_buffers
        }
        puts [format "eco: %d delay buffers ahead of %s (SHIFT hold %.1f ps)" $count $name $slack]
    }
    close $list
    puts "eco: $shift_buffers delay buffers for SHIFT hold"
}

# CLOCK GATE SKEW
# A clock gate is the last level of the core tree, so its clock pin is reached one leaf level
# and the gate's own delay ahead of the registers' mean: run 17's response gates took their
# enables (from rsp_ready, whose budget counts from that mean) 92 ps early, and their registers
# were clocked about 50 ps ahead of the ungated ones. Where an enable misses setup, delay buffers
# go ahead of the gate's clock pin, up to the enable's need plus the target, and no further
# than the setup slack of the paths that its registers launch allows less a margin, nor past a
# bound. Each buffer's delay is measured after it is put in. The registers' hold (FAST, FF)
# is repaired after this, and SHIFT's hold is listed on the repaired block.
proc pin_slack {pin} {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF"} {
        return 1e9
    }
    return $slack
}

proc gate_skew {} {
    global eco_gate_skew_target eco_gate_skew_room eco_gate_skew_max eco_gate_skew_cell \
        eco_gate_skew_buffers_max eco_gate_skew_step eco_tag
    set buffers 0
    set gates 0
    foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
        set name [get_full_name $gate]
        set ena [get_pins $name/ENA]
        set clk [get_pins $name/CLK]
        set slack [pin_slack $ena]
        if {$slack >= $eco_gate_skew_target} {
            continue
        }
        # The launch slack of the gate's registers bounds the delay.
        set room 1e9
        set sinks [get_pins -of_objects [get_nets -of_objects [get_pins $name/GCLK]] -filter "direction == input"]
        foreach sink $sinks {
            if {![get_property $sink is_register_clock]} {
                error "eco: clock gate $name drives [get_full_name $sink], which is not a register's clock"
            }
            set cell [get_full_name [get_cells -of_objects $sink]]
            set outputs [get_pins -quiet $cell/* -filter "direction == output"]
            if {[llength $outputs] == 0} {
                error "eco: clock gate $name drives $cell, which has no output"
            }
            foreach out $outputs {
                set room [expr {min($room, [pin_slack $out])}]
            }
        }
        set allowed [expr {min($eco_gate_skew_target - $slack, $room - $eco_gate_skew_room)}]
        if {$allowed < $eco_gate_skew_step / 2} {
            puts [format "eco: gate %s enable %.1f ps, launch slack %.1f ps: left to the repair" $name $slack $room]
            continue
        }
        # A buffer goes in while the enable is under the target and the delay expected after it
        # (the step of the one before, eco_gate_skew_step for the first) stays inside the bound
        # and the launch room; once the enable is met, only while that delay rounds to within
        # the allowed one.
        set start [get_property $clk arrival_max_rise]
        set added 0
        set step $eco_gate_skew_step
        set count 0
        set location [microns [[sta::sta_to_db_inst $gate] getLocation]]
        while {$count < $eco_gate_skew_buffers_max} {
            set now_slack [pin_slack $ena]
            set expected [expr {$added + $step}]
            if {$now_slack >= $eco_gate_skew_target || $expected > $eco_gate_skew_max
                || $expected > $room - $eco_gate_skew_room
                || ($now_slack >= 0 && $expected > $allowed + $step / 2.0)} {
                break
            }
            insert_buffer -buffer_cell $eco_gate_skew_cell -load_pins $clk -location $location \
                -buffer_name ${eco_tag}_gate_skew_$buffers -net_name ${eco_tag}_gate_skew_net_$buffers
            incr buffers
            incr count
            set now [expr {[get_property $clk arrival_max_rise] - $start}]
            set step [expr {$now - $added}]
            set added $now
        }
        incr gates
        puts [format "eco: gate %s enable %.1f ps, launch slack %.1f ps: %d buffers, clock %.1f ps later, enable now %.1f ps" \
                  $name $slack $room $count $added [pin_slack $ena]]
    }
    puts "eco: $buffers delay buffers ahead of $gates clock gates"
}

# SLEW BY DRIVER SIZE
# repair_design left run 17's 35 slew misses as they were (on long routed nets of the test
# enable and behind buffers of the first round), so the driver of each net with a pin over the
# limit goes to the next larger cell of its function and flavor, for a few rounds.
# With eco_slew_held (a dict of the pins over the limit with the test inputs held, as in FAST),
# a pin read with them free is taken only when it is a test enable (SE) pin or in that dict: with
# scan_enable free, FF alone reads 64 macro write-mask pins behind test logic over the limit on
# the port's input transition, which no mode has (run 23's block, first ECO round's wires).
# With eco_slew_narrow_target (second round), the timer's limit is the wide nets' lower target,
# and a pin on a net of fewer than eco_slew_wide_fanout sinks is taken only over the narrow target.
set eco_slew_held {}
set eco_slew_narrow_target 0
proc slew_violator_pins {} {
    global eco_slew_held eco_slew_narrow_target eco_slew_wide_fanout
    utl::redirectStringBegin
    report_check_types -max_slew -violators
    set text [utl::redirectStringEnd]
    set pins {}
    set read 0
    set narrow 0
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin slew]} {
            incr read
            if {$eco_slew_narrow_target > 0 && $slew <= $eco_slew_narrow_target} {
                set loads [get_pins -quiet -of_objects [get_nets -of_objects [timer_pin $pin]] -filter "direction == input"]
                if {[llength $loads] < $eco_slew_wide_fanout} {
                    incr narrow
                    continue
                }
            }
            if {$eco_slew_held eq "" || [string match */SE $pin] || [dict exists $eco_slew_held $pin]} {
                lappend pins $pin
            }
        }
    }
    if {$narrow > 0} {
        puts "eco: $narrow pins under the slew target of [format %.1f $eco_slew_narrow_target] ps on nets of fewer than $eco_slew_wide_fanout sinks left out"
    }
    set pins [lsort -unique $pins]
    set count [sta::max_slew_violation_count]
    if {$count > 0 && $read == 0} {
        error "eco: the timer counts $count slew violators and none was read from the report"
    }
    puts "eco: [llength $pins] slew violator pins taken of $read read, the timer counts $count"
    return $pins
}

# The timer's pin for a name from its reports (names keep their brackets; the database may keep
# escapes), or an error.
proc timer_pin {name} {
    foreach candidate [list $name [string map {\\ {}} $name]] {
        set pin [sta::find_pin $candidate]
        if {$pin ne "" && $pin ne "NULL"} {
            return $pin
        }
    }
    set pin [get_pins -quiet [string map {\[ \\\[ \] \\\]} $name]]
    if {[llength $pin] != 1} {
        error "eco: slew violator $name matches [llength $pin] pins"
    }
    return $pin
}

proc size_key {master} {
    if {![regexp {^(.+?)(x[0-9p]+f?)_ASAP7_75t_(L|R|SL)$} [$master getName] -> base size flavor]} {
        return ""
    }
    return "$base/$flavor"
}

proc upsize_slew_drivers {} {
    global block eco_slew_upsize_rounds
    set sizes [dict create]
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set key [size_key $master]
            if {$key ne ""} {
                dict lappend sizes $key [list [expr {[$master getWidth] * [$master getHeight]}] $master]
            }
        }
    }
    for {set round 1} {$round <= $eco_slew_upsize_rounds} {incr round} {
        set drivers [dict create]
        foreach name [slew_violator_pins] {
            set pin [timer_pin $name]
            foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
                dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
            }
        }
        set resized 0
        foreach name [dict keys $drivers] {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                set inst [$block findInst [string map {\\ {}} $name]]
            }
            if {$inst eq "NULL"} {
                error "eco: no cell $name"
            }
            set master [$inst getMaster]
            set key [size_key $master]
            if {$key eq "" || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]} {
                puts "eco: [$master getName] at $name is not resized"
                continue
            }
            set area [expr {[$master getWidth] * [$master getHeight]}]
            set next ""
            foreach candidate [lsort -integer -index 0 [dict get $sizes $key]] {
                if {[lindex $candidate 0] > $area} {
                    set next [lindex $candidate 1]
                    break
                }
            }
            if {$next eq ""} {
                puts "eco: $name is the largest [$master getName]"
                continue
            }
            $inst swapMaster $next
            incr resized
        }
        puts "eco: slew round $round, $resized drivers resized, [sta::max_slew_violation_count] slew violations left"
        if {$resized == 0} {
            break
        }
    }
}

# Where the largest driver is not enough (80 test enable pins on one BUFx24 in run 17), or the
# pins over the limit sit far from their driver (92 um on a BUFx6f), the sinks over the limit and
# those near them are split off in groups of a bounded fanout, each behind a buffer of its own at
# the group's centre.
proc split_slew_loads {} {
    global block eco_tag eco_slew_split_cell eco_slew_split_radius eco_slew_split_fanout
    set by_net [dict create]
    set net_objects [dict create]
    foreach name [slew_violator_pins] {
        set pin [timer_pin $name]
        set net [get_nets -of_objects $pin]
        # A tie cell's net is a constant, which sign-off does not time: it is not split.
        set tie 0
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            if {[string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
                set tie 1
            }
        }
        if {$tie} {
            continue
        }
        dict lappend by_net [get_full_name $net] [get_full_name $pin]
        dict set net_objects [get_full_name $net] $net
    }
    set radius [expr {$eco_slew_split_radius * [$block getDbUnitsPerMicron]}]
    set buffers 0
    dict for {net_name violators} $by_net {
        set net [dict get $net_objects $net_name]
        # Keyed by the timer's names, which carry escapes; the pins go to insert_buffer as objects.
        set places [dict create]
        set objects [dict create]
        foreach sink [get_pins -of_objects $net -filter "direction == input"] {
            dict set places [get_full_name $sink] [[[sta::sta_to_db_pin $sink] getInst] getLocation]
            dict set objects [get_full_name $sink] $sink
        }
        set group {}
        dict for {sink place} $places {
            lassign $place x y
            foreach violator $violators {
                if {![dict exists $places $violator]} {
                    continue
                }
                lassign [dict get $places $violator] vx vy
                if {abs($x - $vx) + abs($y - $vy) <= $radius} {
                    lappend group [list $x $y $sink]
                    break
                }
            }
        }
        if {[llength $group] == 0} {
            puts "eco: net $net_name: no sink over the slew limit, left as it is"
            continue
        }
        set xs [lmap item $group {lindex $item 0}]
        set ys [lmap item $group {lindex $item 1}]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
        set group [lsort -integer -index $axis $group]
        set chunks [expr {int(ceil([llength $group] / double($eco_slew_split_fanout)))}]
        set size [expr {int(ceil([llength $group] / double($chunks)))}]
        for {set first 0} {$first < [llength $group]} {incr first $size} {
            set chunk [lrange $group $first [expr {$first + $size - 1}]]
            set cx [expr {round(([tcl::mathfunc::max {*}[lmap item $chunk {lindex $item 0}]] + [tcl::mathfunc::min {*}[lmap item $chunk {lindex $item 0}]]) / 2.0)}]
            set cy [expr {round(([tcl::mathfunc::max {*}[lmap item $chunk {lindex $item 1}]] + [tcl::mathfunc::min {*}[lmap item $chunk {lindex $item 1}]]) / 2.0)}]
            set loads [lmap item $chunk {dict get $objects [lindex $item 2]}]
            if {[llength $loads] == 0} {
                error "eco: no loads for a slew split buffer on $net_name"
            }
            insert_buffer -buffer_cell $eco_slew_split_cell -load_pins $loads -location [microns [list $cx $cy]] \
                -buffer_name ${eco_tag}_slew_$buffers -net_name ${eco_tag}_slew_net_$buffers
            incr buffers
        }
        puts "eco: net $net_name, [llength $violators] pins over the slew limit: [llength $group] sinks split into $chunks groups"
    }
    puts "eco: $buffers buffers split slew loads, [sta::max_slew_violation_count] slew violations left"
}

snapshot
elapsed snapshot

# Only the nets that change from here on are routed again, globally and in detail.
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
set_global_routing_layer_adjustment $signal_layer_min-$signal_layer_max $global_route_adjustment

if {$step eq "shift_buffers"} {
    global_route -start_incremental
    shift_hold_buffers $::env(ECO_SHIFT_LIST)
    elapsed "SHIFT hold"
    legalize
    elapsed legalization
    report_stage $report_dir/${eco_name}_shift_buffers.txt
    unroute_changed
    global_route -end_incremental -congestion_report_file $report_dir/${eco_name}_congestion.rpt
    elapsed "incremental global_route"
    write_db $build_dir/${eco_name}_global_route.odb
    exit
}

# REPEATERS
# The touch-up round (round 3) on the final ECO's block. Its failing setup paths at SS are read
# pin by pin, and each wire that takes more than the round's wire delay from its driver to a load
# of such a path, over more than the round's distance, gets a repeater halfway between the driver
# and those loads, which it then drives. Run 46's final block failed by 5.0 ps on 15 endpoints,
# all through one 95 um wire of 81 ps. repair_timing cannot serve here: on that block it stopped
# with RSZ-0074 (a net whose guides reach one of its seven pins) with the global route loaded,
# also after a fresh global route and with the net set dont_touch, and crashed in the global
# router without it. The repeaters go in without a global route, and the droute step routes
# the block globally anew.
if {$step eq "repeaters"} {
    if {$open_corners ne "ss"} {
        error "eco: the repeaters step reads setup at SS alone (OPEN_CORNERS=ss)"
    }
    report_stage $report_dir/${eco_name}_before.txt
    set paths [find_timing_paths -path_delay max -scenes ss -group_path_count 100000 \
                   -endpoint_path_count 1 -slack_max $eco_repeater_margin]
    puts "eco: [llength $paths] endpoints under $eco_repeater_margin ps of setup slack at SS"
    set loads [dict create]
    set read_points 0
    foreach path $paths {
        set previous ""
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            incr read_points
            if {$previous ne "" && [get_property $previous direction] eq "output" &&
                [get_property $pin direction] eq "input" && ![get_property $pin is_port] &&
                ![get_property $previous is_port]} {
                set wire [expr {$arrival - $previous_arrival}]
                if {$wire > $eco_repeater_wire_delay} {
                    set driver [sta::sta_to_db_pin $previous]
                    set load [sta::sta_to_db_pin $pin]
                    set net_name [[$driver getNet] getName]
                    if {![dict exists $loads $net_name]} {
                        dict set loads $net_name [dict create driver $driver pins {} wire $wire]
                    }
                    set entry [dict get $loads $net_name]
                    if {[lsearch -exact [dict get $entry pins] $load] < 0} {
                        dict lappend entry pins $load
                    }
                    dict set entry wire [expr {max([dict get $entry wire], $wire)}]
                    dict set loads $net_name $entry
                }
            }
            set previous $pin
            set previous_arrival $arrival
        }
    }
    if {[llength $paths] > 0 && $read_points == 0} {
        error "eco: the failing paths gave no points"
    }
    set repeaters 0
    dict for {net_name entry} $loads {
        set driver [dict get $entry driver]
        set pins [dict get $entry pins]
        lassign [$driver getAvgXY] found dx dy
        if {!$found} {
            error "eco: no location for [[$driver getInst] getName]/[[$driver getMTerm] getName]"
        }
        set sx 0.0
        set sy 0.0
        set names {}
        foreach load $pins {
            lassign [$load getAvgXY] found lx ly
            if {!$found} {
                error "eco: no location for [[$load getInst] getName]/[[$load getMTerm] getName]"
            }
            set sx [expr {$sx + $lx}]
            set sy [expr {$sy + $ly}]
            lappend names "[[$load getInst] getName]/[[$load getMTerm] getName]"
        }
        set cx [expr {$sx / [llength $pins]}]
        set cy [expr {$sy / [llength $pins]}]
        set distance [expr {(abs($cx - $dx) + abs($cy - $dy)) / double([$block getDbUnitsPerMicron])}]
        if {$distance < $eco_repeater_min_distance} {
            puts [format "eco: net %s, %.1f ps of wire over %.1f um, left as it is" $net_name [dict get $entry wire] $distance]
            continue
        }
        set location [microns [list [expr {($dx + $cx) / 2}] [expr {($dy + $cy) / 2}]]]
        set load_pins [lmap name $names {get_pins $name}]
        insert_buffer -buffer_cell $eco_repeater_cell -load_pins $load_pins -location $location \
            -buffer_name eco_repeater_$repeaters -net_name eco_repeater_net_$repeaters
        puts [format "eco: net %s, %.1f ps of wire over %.1f um: repeater eco_repeater_%d at (%.1f, %.1f) um for %s" \
                  $net_name [dict get $entry wire] $distance $repeaters {*}$location [join $names ", "]]
        incr repeaters
    }
    puts "eco: $repeaters repeaters"
    elapsed repeaters
    legalize
    elapsed legalization
    unroute_changed
    write_db $build_dir/${eco_name}_global_route.odb
    exit
}

report_stage $report_dir/${eco_name}_before.txt
elapsed "report before"
global_route -start_incremental

# TEST ENABLE SLEW
# FAST holds scan_enable and scan_mode low, and a net held constant is not repaired. After
# routing, run 15's test enable nets reached 0.464 ns at the gate clones' SE pins (limit 0.32),
# so they are repaired here with both free, then held low again.
proc test_enable_slew {} {
    global eco_slew_max_fanout eco_slew_upsize_rounds eco_slew_limit eco_slew_target_margin \
        eco_slew_dont_use balance_slew_margin eco_slew_session eco_slew_held \
        eco_slew_wide_fanout eco_slew_wide_margin eco_slew_narrow_target
    set target [expr {$eco_slew_limit * (1.0 - $eco_slew_target_margin / 100.0)}]
    # Nets of many sinks (second round) work to a lower target: the timer's limit is set to it,
    # and slew_violator_pins takes a pin under the ordinary target only on such a net.
    if {$eco_slew_wide_fanout > 0} {
        if {$eco_slew_wide_margin <= $eco_slew_target_margin} {
            error "eco: the wide nets' slew margin ($eco_slew_wide_margin%) is not above the target margin ($eco_slew_target_margin%)"
        }
        set eco_slew_narrow_target $target
        set target [expr {$eco_slew_limit * (1.0 - $eco_slew_wide_margin / 100.0)}]
        puts "eco: slew target [format %.1f $eco_slew_narrow_target] ps, [format %.1f $target] ps on nets of $eco_slew_wide_fanout sinks or more"
    }
    # The slew step (FF alone) reads the pins over the target with the test inputs held first.
    if {$eco_slew_session} {
        set_max_transition $target [current_design]
        set eco_slew_held [dict create]
        foreach pin [slew_violator_pins] {
            dict set eco_slew_held $pin 1
        }
        puts "eco: [dict size $eco_slew_held] pins over the slew target of [format %.1f $target] ps with the test inputs held"
        set_max_transition $eco_slew_limit [current_design]
    }
    unset_case_analysis [get_ports {scan_enable scan_mode}]
    # With a fanout bound (second round), repair_design also splits the nets over it.
    if {$eco_slew_max_fanout > 0} {
        set_max_fanout $eco_slew_max_fanout [current_design]
        puts "eco: [sta::max_fanout_violation_count] nets over $eco_slew_max_fanout sinks"
    }
    if {[llength $eco_slew_dont_use] > 0} {
        set_dont_use $eco_slew_dont_use
    }
    puts "eco: with scan_enable free, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
    repair_design -slew_margin $balance_slew_margin -cap_margin $balance_slew_margin
    if {$eco_slew_max_fanout > 0} {
        puts "eco: after repair, [sta::max_fanout_violation_count] nets over $eco_slew_max_fanout sinks"
    }
    puts "eco: after repair, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
    # With a target margin (second round), the upsizing and splitting work to the limit less
    # that margin, as repair_design does with its own.
    if {$eco_slew_target_margin > 0} {
        set_max_transition $target [current_design]
    }
    if {$eco_slew_upsize_rounds > 0} {
        upsize_slew_drivers
        split_slew_loads
    }
    set eco_slew_narrow_target 0
    if {$eco_slew_target_margin > 0} {
        set_max_transition $eco_slew_limit [current_design]
        puts "eco: [sta::max_slew_violation_count] pins over the limit of $eco_slew_limit ps"
    }
    if {[llength $eco_slew_dont_use] > 0} {
        unset_dont_use $eco_slew_dont_use
    }
    set_case_analysis 0 [get_ports {scan_enable scan_mode}]
}

# The second round repairs the test enable slew in a session of FF alone before the repair step
# (step slew), since a session with SS and FF reads slews at FF low (run 23's block: 290.9 ps
# where FF alone and sign-off read 332.2 ps), and the round's repair step then leaves it out.
if {$step eq "slew"} {
    if {$open_corners ne "ff"} {
        error "eco: the slew step runs with FF alone (OPEN_CORNERS=ff)"
    }
    test_enable_slew
    elapsed "test enable slew"
    legalize
    elapsed legalization
    utl::teeFileBegin $report_dir/${eco_name}_slew.txt
    puts "mode $mode, corner FF"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    unset_case_analysis [get_ports {scan_enable scan_mode}]
    puts "with scan_enable and scan_mode free: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance, [sta::max_fanout_violation_count] fanout violations"
    report_check_types -violators -max_slew -max_capacitance
    set_case_analysis 0 [get_ports {scan_enable scan_mode}]
    utl::teeFileEnd
    unroute_changed
    global_route -end_incremental -congestion_report_file $report_dir/${eco_name}_slew_congestion.rpt
    elapsed "incremental global_route"
    write_db $::env(ECO_OUTPUT)
    exit
}
if {$eco_slew_session} {
    puts "eco: the test enable slew was repaired by the slew step"
} else {
    test_enable_slew
    elapsed repair_design
}

if {$eco_gate_skew} {
    gate_skew
    elapsed "clock gate skew"
}

# SETUP REPAIR
# Sizing, threshold-voltage swaps and buffers only: gate cloning would add logic, and a pin swap
# moves a load to a pin that the round's SPEF does not reach, which the timer then reads with no
# wire (run 27's second round: five such swaps on the worst paths read 36 ps better than their
# extraction after the reroute).
repair_timing -setup -skip_gate_cloning -skip_pin_swap -setup_margin $eco_setup_margin \
    -repair_tns $eco_setup_tns_percent -max_passes $eco_setup_passes
elapsed "repair_timing -setup"

# HOLD REPAIR
repair_timing -hold -hold_margin $eco_hold_margin -allow_setup_violations
elapsed "repair_timing -hold"

# The first round puts the SHIFT delay buffers in here, from a list made before the repair; the
# second lists them after it (ECO_SHIFT_LIST empty here) and puts them in with shift_buffers.
if {$::env(ECO_SHIFT_LIST) ne ""} {
    shift_hold_buffers $::env(ECO_SHIFT_LIST)
    elapsed "SHIFT hold"
} else {
    puts "eco: SHIFT delay buffers are put in by the shift_buffers step"
}

set share [slvt_share]
puts [format "eco: SLVT %.1f%% of cells" [expr {100 * $share}]]
if {$share > $eco_slvt_share_max} {
    error [format "eco: SLVT share %.1f%% is over %.0f%%" [expr {100 * $share}] [expr {100 * $eco_slvt_share_max}]]
}

legalize
elapsed legalization
report_stage $report_dir/${eco_name}_repair.txt
unroute_changed
global_route -end_incremental -congestion_report_file $report_dir/${eco_name}_congestion.rpt
elapsed "incremental global_route"

set output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "$build_dir/${eco_name}_global_route.odb"}]
write_db $output
