source flow/settings.tcl
source flow/backend_settings.tcl

# FINAL ECO
# The last repairs on the second routed ECO round's block (after its threshold-voltage swaps),
# each step a session of its own (flow/backend.mk, stages 5_10 and 5_11), by threshold-voltage
# swaps alone: the flavors share footprint and pins, so no wire changes, and the SPEF of the
# second round's routed block stands for every step. Every session reads one corner (see CORNER
# SERVERS).
#   slew    reads FAST with the SPEF at one corner (run at FF, then SS, then TT); the pins over
#           the slew target (the limit less a margin), in FAST as it stands and, for test enable
#           (SE) pins, with scan_enable free, get the driver of their net swapped to its SLVT
#           twin;
#   skew    reads FAST at SS alone, and moves the capture clock of failing setup endpoints
#           later by swaps of the clock buffers above them (leaf, local, tap) to slower flavors,
#           and makes their capture and launch registers SLVT; each swap is kept only if the
#           worst setup slack (or, equal, the total) improves, hold at FF and at TT stays above
#           its floor, the clock slew at TT on the swapped buffer's sinks below its bound, and,
#           for a clock buffer, the core tree's insertion and skew within check-physical's limits
#           in FAST and SLOW at SS, TT and FF; hold, clock slew and the tree come from
#           sessions of one corner each (step serve) that make every swap tried beside this one;
#   shift   reads SHIFT at FF alone and takes back every swap of the skew step on a path that
#           misses the SHIFT hold floor (its launch or capture register, or the clock buffers
#           above the capture register).
#   serve   a corner server of the skew step.
# Settings: flow/backend_settings.tcl, ECO3.
#
# Why (run 21): after the second round's full reroute, two SE pins of queue-table clock gate
# clones read 0.3228 ns of slew at FF (limit 0.32), which the round's repair had seen under its
# margin before the reroute. Buffers on those nets with only the changed nets routed again left
# 322 shorts and spacing violations with the old wires after 64 iterations (trial on run 21's
# block), so the slew step swaps drivers instead. FAST setup read -19.7 ps on 33 endpoints, all
# launched by u_command_intake.lookup_low, whose data paths were all SLVT and whose capture clocks
# were 31 ps earlier than their launch clocks after the common-path credit.

set step $::env(ECO_FINAL_STEP)
set final_name $::env(ECO_FINAL_NAME)
set open_database $::env(ECO_FINAL_DATABASE)
switch $step {
    slew - skew { set mode FAST }
    serve { set mode [expr {[info exists ::env(ECO_FINAL_SERVE_MODE)] ? $::env(ECO_FINAL_SERVE_MODE) : "FAST"}] }
    shift { set mode SHIFT }
    default { error "eco_final: unknown step $step" }
}

# CORNER SERVERS
# With several corners in one session, the timer mixes them: on run 23's block an SS, TT and FF
# session read hold at FF 2.3 ps where FF alone reads 5.1 ps (as sign-off), and an SS and FF
# session read 290.9 ps of slew at FF on a pin that FF alone reads at 332.2 ps (sign-off 332.2).
# So every step reads one corner, and the skew step, which reads setup at SS, asks a session of
# FF alone and one of TT alone (step serve, started by it) for hold and clock slew after each
# swap that it tries. A server answers each line with one line 'eco_final_answer: ...'.
proc start_server {corner {mode FAST} {tree 0}} {
    set command [expr {[info exists ::env(ECO_FINAL_OPENROAD)] ? $::env(ECO_FINAL_OPENROAD) : "openroad -no_init -exit"}]
    set channel [open "|[list env ECO_FINAL_STEP=serve OPEN_CORNERS=$corner ECO_FINAL_SERVE_MODE=$mode \
        ECO_FINAL_SERVE_TREE=$tree {*}$command flow/eco_final.tcl 2>@1]" r+]
    fconfigure $channel -buffering line
    return $channel
}

# The answer of a server to the line last sent, or to none for its first (ready) line.
proc answer_of {channel corner} {
    while {1} {
        if {[gets $channel line] < 0} {
            error "eco_final: the $corner server ended without an answer"
        }
        if {[regexp {^eco_final_answer: (.*)$} $line -> answer]} {
            return $answer
        }
        if {[regexp {^eco_final_error: (.*)$} $line -> message]} {
            error "eco_final: the $corner server failed: $message"
        }
        if {[regexp {^\[ERROR|^Error} $line]} {
            puts "eco_final: $corner server: $line"
        }
    }
}

proc ask {channel corner text} {
    puts $channel $text
    flush $channel
    return [answer_of $channel $corner]
}

set corners_asked [expr {[info exists ::env(OPEN_CORNERS)] ? $::env(OPEN_CORNERS) : {ss ff}}]
if {$step eq "skew"} {
    if {$corners_asked ne "ss"} {
        error "eco_final: the skew step runs with SS alone (OPEN_CORNERS=ss)"
    }
    set servers [dict create]
    foreach corner {ff tt} {
        dict set servers $corner [start_server $corner]
    }

    # Tree servers read the core tree as check-physical does, one mode and corner each
    set tree_servers [dict create]
    set tree_names [expr {[info exists ::env(ECO_FINAL_TREE_SERVERS)] ? $::env(ECO_FINAL_TREE_SERVERS) :
        {fast_ss ss FAST slow_ss ss SLOW fast_tt tt FAST slow_tt tt SLOW fast_ff ff FAST slow_ff ff SLOW}}]
    # Loop names of their own: this runs at the top level, where mode is the session's own.
    foreach {tree_name tree_corner tree_mode} $tree_names {
        dict set tree_servers $tree_name [start_server $tree_corner $tree_mode 1]
    }
}
if {$step in {slew serve} && [llength $corners_asked] != 1} {
    error "eco_final: the $step step runs with one corner (OPEN_CORNERS)"
}

source flow/open.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set started [clock seconds]

proc elapsed {name} {
    global started
    puts [format "eco_final: %-28s %5d s" $name [expr {[clock seconds] - $started}]]
    set started [clock seconds]
}

# PARASITICS AND CONSTRAINTS
read_spef $::env(ECO_FINAL_SPEF)
set ::clock_tree_built 1
read_constraints $::env(SDC_$mode)
set_propagated_clock [all_clocks]
elapsed "parasitics and constraints"

proc ps {value} {
    format %.1f $value
}

# Worst setup slack and total negative setup slack, in ps.
proc timing_now {} {
    list [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}]
}

proc report_final {file} {
    global mode
    utl::teeFileBegin $file
    puts "mode $mode"
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
    report_checks -path_delay max -digits 1 -format full_clock_expanded
    report_checks -path_delay min -digits 1
    report_check_types -violators -max_slew -max_capacitance
    utl::teeFileEnd
}

# The cell that drives the net of an input pin (an odb iterm), or NULL.
proc driver_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return NULL
    }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            return [$other getInst]
        }
    }
    return NULL
}

proc flavor_of {name} {
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavor]} {
        return ""
    }
    return $flavor
}

proc with_flavor {name flavor} {
    regsub {_ASAP7_75t_(L|R|SL)$} $name "_ASAP7_75t_$flavor" result
    return $result
}

# The worst slew on the clock pins that a clock buffer drives, in ps, in this session's corner.
proc clock_slew_of {inst} {
    set worst 0.0
    set out [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
    foreach iterm [[$out getNet] getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq "NULL" || $pin eq ""} {
            error "eco_final: no timer pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        utl::redirectStringBegin
        report_slews $pin
        set text [utl::redirectStringEnd]
        if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
            error "eco_final: cannot read the slew of [get_full_name $pin] from '$text'"
        }
        set worst [tcl::mathfunc::max $worst $rise $fall]
    }
    return $worst
}

# CORE TREE FIGURES
# Derated insertion and skew of the core tree in ps, as scripts/physical_targets.tcl reads them.
# The switch's leg test muxes must be cut first, or the enable flops carry the clock as data to
# every sink.
proc tree_figures {} {
    set latest 0.0
    set earliest 1e9
    set sinks 0
    foreach pin [all_registers -clock_pins -rise_clock $::core_clock] {
        if {[string match u_clock_switch.* [get_full_name $pin]]} {
            continue
        }
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {$late eq "" || $early eq "" || $late > 1e6} {
            error "no clock arrival at [get_full_name $pin]"
        }
        set latest [expr {max($latest, $late)}]
        set earliest [expr {min($earliest, $early)}]
        incr sinks
    }
    if {$sinks == 0} {
        error "no sink of $::core_clock"
    }
    list $latest [expr {$latest - $earliest}]
}

# SERVE
# A corner server for the skew step (see CORNER SERVERS): reads lines from its input, each a Tcl
# list: 'try NAME MASTER KIND' swaps the cell and answers the worst hold slack in ps and, for a
# clock buffer (KIND clock), the worst slew on its sinks' clock pins (else 0); 'swap NAME
# MASTER' swaps and answers ok; 'quit' ends. A tree server (ECO_FINAL_SERVE_TREE=1) answers
# 'try' with the core tree's insertion and skew instead.
if {$step eq "serve"} {
    set tree_server [expr {[info exists ::env(ECO_FINAL_SERVE_TREE)] && $::env(ECO_FINAL_SERVE_TREE)}]
    if {$tree_server} {
        set legs [get_cells -quiet {u_clock_switch.u_fast_leg_mux.* u_clock_switch.u_slow_leg_mux.*}]
        if {[llength $legs] == 0} {
            error "eco_final: no leg mux of the clock switch found"
        }
        set_disable_timing $legs
    }
    proc serve_line {line} {
        global block db
        set command [lindex $line 0]
        switch $command {
            try - swap {
                lassign $line - name master kind
                set inst [$block findInst $name]
                if {$inst eq "NULL"} {
                    error "no instance $name"
                }
                set cell [$db findMaster $master]
                if {$cell eq "NULL"} {
                    error "no master $master"
                }
                $inst swapMaster $cell
                if {$command eq "swap"} {
                    return ok
                }
                if {$::tree_server} {
                    return [tree_figures]
                }
                set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
                set slew [expr {$kind eq "clock" ? [clock_slew_of $inst] : 0.0}]
                return [list $hold $slew]
            }
            hold {
                return [expr {[sta::worst_slack_cmd min] * 1e12}]
            }
            default {
                error "unknown command '$line'"
            }
        }
    }
    if {$tree_server} {
        puts "eco_final_answer: ready [tree_figures]"
    } else {
        puts "eco_final_answer: ready [ps [expr {[sta::worst_slack_cmd min] * 1e12}]]"
    }
    flush stdout
    while {[gets stdin line] >= 0} {
        if {[string trim $line] eq "quit"} {
            break
        }
        if {[catch {serve_line $line} result]} {
            puts "eco_final_error: $result"
            flush stdout
            exit 1
        }
        puts "eco_final_answer: $result"
        flush stdout
    }
    exit
}

# SLEW
if {$step eq "slew"} {
    # Pins over the target in FAST as it stands, then the test enable (SE) pins with scan_enable
    # free, since FAST holds it low. scan_mode stays held, and only SE pins are taken from the
    # second reading: with scan_enable free, 64 macro write-mask pins behind test logic read
    # 329.7 ps on the port's input transition, which no mode has (trial on run 21's block).
    set target [expr {$eco_final_slew_limit * (1.0 - $eco_final_slew_margin / 100.0)}]
    set_max_transition $target [current_design]
    set over [dict create]
    foreach reading {held free} {
        if {$reading eq "free"} {
            unset_case_analysis [get_ports scan_enable]
        }
        utl::redirectStringBegin
        report_check_types -max_slew -violators
        set text [utl::redirectStringEnd]
        set read_pins 0
        set taken 0
        foreach line [split $text "\n"] {
            if {[regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name slew]} {
                incr read_pins
                if {$reading eq "held" || [string match */SE $name]} {
                    if {![dict exists $over $name]} {
                        incr taken
                    }
                    dict set over $name $slew
                }
            }
        }
        set counted [sta::max_slew_violation_count]
        if {$counted > 0 && $read_pins == 0} {
            error "eco_final: the timer counts $counted pins over [ps $target] ps and none was read"
        }
        puts "eco_final: scan_enable $reading: $read_pins pins over the slew target of [ps $target] ps, $taken taken"
    }

    # The driver of each net with a pin over the target goes to its SLVT twin, when it is not
    # SLVT already and is no tie cell (a tie net is a constant, and a tie cell has no timing arc).
    set drivers [dict create]
    set listed [dict create]
    dict for {name slew} $over {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} {
            set pin [sta::find_pin [string map {\\ {}} $name]]
        }
        if {$pin eq "NULL" || $pin eq ""} {
            error "eco_final: no pin $name"
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq ""} {
            puts "eco_final: [get_full_name $pin] [ps $slew] ps is a port, left as it is"
            continue
        }
        set driver [driver_of $iterm]
        if {$driver eq "NULL"} {
            puts "eco_final: [get_full_name $pin] [ps $slew] ps has no driving cell, left as it is"
            continue
        }
        set master [[$driver getMaster] getName]
        if {[string match TIE* $master]} {
            continue
        }
        dict lappend drivers [$driver getName] [get_full_name $pin]
        dict set listed $name 1
    }
    set swapped 0
    dict for {name pins} $drivers {
        set inst [$block findInst $name]
        set master [[$inst getMaster] getName]
        set twin NULL
        if {[flavor_of $master] in {L R}} {
            set twin [$db findMaster [with_flavor $master SL]]
        }
        if {$twin eq "NULL"} {
            puts "eco_final: $name ($master) drives [llength $pins] pins over the target and has no faster twin"
            continue
        }
        $inst swapMaster $twin
        incr swapped
        puts "eco_final: $name $master to SLVT, for [llength $pins] pins over the target ([lindex $pins 0] ...)"
    }
    puts "eco_final: $swapped drivers swapped"
    # The pins over the target and over the limit after the swaps, with scan_enable free.
    utl::redirectStringBegin
    report_check_types -max_slew -violators
    set text [utl::redirectStringEnd]
    set still 0
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name slew] &&
            [dict exists $listed $name]} {
            incr still
            puts "eco_final: after the swaps [ps $slew] ps at $name"
        }
    }
    set_max_transition $eco_final_slew_limit [current_design]
    puts "eco_final: $still of the listed pins over the target after the swaps; [sta::max_slew_violation_count] pins over the limit in this session with scan_enable free, tie nets included"
    set_case_analysis 0 [get_ports scan_enable]
    report_final $report_dir/${final_name}.txt
    elapsed "slew swaps"
    write_db $::env(ECO_FINAL_OUTPUT)
    exit
}

# SKEW
# Candidates for each failing setup endpoint at SS: its register (to SLVT), the leaf buffer that
# clocks it, the local buffer above that and the tap above that (each one flavor slower, SLVT to
# LVT to RVT). A swap is kept when the worst setup slack at SS improves (or stays and the total
# improves), the worst hold slack at FF and at TT each stays at or above the lower of its value
# and the floor, and the clock slew at TT on the swapped buffer's sinks stays under the bound
# (hold and clock slew from the corner servers). Run 23's step, with SS, TT and FF in one
# session, refused clock_leaf_257 to RVT (setup -1.3 to +0.6 ps) on a hold of 2.3 ps at FF that
# FF alone reads at 5.1 ps.
if {$step eq "skew"} {
    report_final $report_dir/${final_name}_before.txt
    set slower {SL L L R}
    set swaps [dict create]
    lassign [timing_now] wns tns
    set hold [dict create]
    dict for {corner channel} $servers {
        set ready [answer_of $channel $corner]
        if {![regexp {^ready ([-0-9.]+)$} $ready -> corner_hold]} {
            error "eco_final: the $corner server answered '$ready' when ready"
        }
        dict set hold $corner $corner_hold
    }
    puts "eco_final: start: setup [ps $wns] ps at SS, TNS [ps $tns] ps, hold FF [ps [dict get $hold ff]] ps, TT [ps [dict get $hold tt]] ps"
    set tree [dict create]
    dict for {name channel} $tree_servers {
        set ready [answer_of $channel $name]
        if {![regexp {^ready ([0-9.]+) ([0-9.]+)$} $ready -> insertion skew]} {
            error "eco_final: the $name tree server answered '$ready' when ready"
        }
        dict set tree $name [list $insertion $skew]
        puts "eco_final: start: core tree $name insertion [ps $insertion] ps, skew [ps $skew] ps"
    }
    # TREE BALANCE
    # The sum over the core sinks of how far each arrives early (derate included) before the bound.
    proc early_deficit {bound} {
        set sum 0.0
        foreach pin [all_registers -clock_pins -rise_clock $::core_clock] {
            if {[string match u_clock_switch.* [get_full_name $pin]]} {
                continue
            }
            set arrival [get_property $pin arrival_min_rise]
            if {$arrival < $bound} {
                set sum [expr {$sum + $bound - $arrival}]
            }
        }
        return $sum
    }
    # The core tree's earliest sinks set its skew (run 30: events_reg[0] behind an early tap,
    # local buffer and leaf). Their leaf and local buffers go one flavor slower, earliest first,
    # while the skew falls in every tree server, no server's insertion or skew passes its limit
    # or its start, setup at SS does not fall, hold stays above its floor and the clock slew at
    # TT under its bound.
    set balanced 0
    if {[dict exists $tree_servers fast_ss]} {
        for {set round 1} {$round <= $eco_final_tree_balance_rounds} {incr round} {
            lassign [dict get $tree fast_ss] latest skew
            set bound [expr {$latest - ($eco_final_tree_skew_max - $eco_final_tree_balance_margin)}]
            set early {}
            foreach pin [all_registers -clock_pins -rise_clock $core_clock] {
                set name [get_full_name $pin]
                if {[string match u_clock_switch.* $name]} {
                    continue
                }
                set arrival [get_property $pin arrival_min_rise]
                if {$arrival < $bound} {
                    lappend early [list $arrival $pin]
                }
            }
            set deficit [early_deficit $bound]
            set candidates {}
            foreach entry [lsort -real -index 0 $early] {
                set iterm [sta::sta_to_db_pin [lindex $entry 1]]
                set above [$iterm getInst]
                set input [[$iterm getMTerm] getName]
                foreach level {leaf local} {
                    set driver [driver_of [$above findITerm $input]]
                    if {$driver eq "NULL" || !([string match clock_* [$driver getName]] ||
                            [string match ICG* [[$driver getMaster] getName]])} {
                        break
                    }
                    if {[lsearch -exact $candidates $driver] < 0} {
                        lappend candidates $driver
                    }
                    set above $driver
                    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
                }
            }
            puts "eco_final: tree balance round $round: [llength $early] sinks before [ps $bound] ps ([ps $deficit] ps in all), [llength $candidates] buffers to try"
            set kept 0
            foreach inst $candidates {
                set name [$inst getName]
                set master [[$inst getMaster] getName]
                set flavor [flavor_of $master]
                set next [expr {[dict exists $slower $flavor] ? [dict get $slower $flavor] : ""}]
                if {$next eq "" || [set twin [$db findMaster [with_flavor $master $next]]] eq "NULL"} {
                    continue
                }
                set twin_name [$twin getName]
                dict for {corner channel} [dict merge $servers $tree_servers] {
                    puts $channel [list try $name $twin_name clock]
                    flush $channel
                }
                $inst swapMaster $twin
                lassign [timing_now] new_wns new_tns
                set ok [expr {$new_wns >= min($wns, $eco_final_skew_target) - 0.05}]
                set new_hold [dict create]
                dict for {corner channel} $servers {
                    lassign [answer_of $channel $corner] corner_hold corner_slew
                    dict set new_hold $corner $corner_hold
                    if {$corner_hold < min([dict get $hold $corner], $eco_final_skew_hold_floor)} {
                        set ok 0
                    }
                    if {$corner eq "tt" && $corner_slew > $eco_final_skew_clock_slew_max} {
                        set ok 0
                    }
                }
                set new_tree [dict create]
                set better 0
                dict for {tree_name channel} $tree_servers {
                    lassign [answer_of $channel $tree_name] insertion new_skew
                    dict set new_tree $tree_name [list $insertion $new_skew]
                    lassign [dict get $tree $tree_name] old_insertion old_skew
                    if {$new_skew > $old_skew + 0.05 || $insertion > max($old_insertion, $eco_final_tree_insertion_max)} {
                        set ok 0
                    }
                    if {$new_skew < $old_skew - 0.05} {
                        set better 1
                    }
                }
                # One sink sets the skew, so a swap that brings other early sinks up counts too.
                set new_deficit [early_deficit $bound]
                if {$new_deficit < $deficit - 0.5} {
                    set better 1
                }
                if {$ok && $better} {
                    dict set swaps $name $master
                    set tree $new_tree
                    set deficit $new_deficit
                    lassign [list $new_wns $new_tns $new_hold] wns tns hold
                    incr kept
                    incr balanced
                    puts [format "eco_final: tree kept %s %s to %s: FAST SS %.1f/%.1f, SLOW SS %s, setup %.1f" $name $master $next \
                        {*}[dict get $tree fast_ss] [expr {[dict exists $tree slow_ss] ? [dict get $tree slow_ss] : "-"}] $wns]
                } else {
                    $inst swapMaster [$db findMaster $master]
                    dict for {corner channel} [dict merge $servers $tree_servers] {
                        ask $channel $corner [list swap $name $master]
                    }
                }
            }
            puts "eco_final: tree balance round $round: $kept swaps kept"
            if {$kept == 0} {
                break
            }
        }
    }
    dict for {tree_name figures} $tree {
        puts "eco_final: after the tree balance ($balanced swaps): core tree $tree_name insertion [ps [lindex $figures 0]] ps, skew [ps [lindex $figures 1]] ps"
    }

    for {set pass 1} {$pass <= $eco_final_skew_passes && $wns < $eco_final_skew_target} {incr pass} {
        set candidates {}
        foreach path [find_timing_paths -path_delay max -scenes ss -group_path_count $eco_final_skew_endpoints \
                          -endpoint_path_count 1 -slack_max $eco_final_skew_target] {
            # The launch register of the path, when a register, to SLVT as well: a shorter
            # clock-to-output (run 19's block: the lookup registers were LVT there).
            set start [sta::sta_to_db_pin [get_property $path startpoint]]
            if {$eco_final_skew_launch && $start ne "NULL" && $start ne "" &&
                [[$start getInst] findITerm CLK] ne "NULL"} {
                lappend candidates [list register [$start getInst]]
            }
            set iterm [sta::sta_to_db_pin [get_property $path endpoint]]
            if {$iterm eq "NULL" || $iterm eq ""} {
                continue
            }
            set register [$iterm getInst]
            set clock_pin [$register findITerm CLK]
            if {$clock_pin eq "NULL"} {
                continue
            }
            lappend candidates [list register $register]
            set above $register
            set input CLK
            foreach level {leaf local tap} {
                set driver [driver_of [$above findITerm $input]]
                if {$driver eq "NULL" || ![string match clock_* [$driver getName]]} {
                    break
                }
                lappend candidates [list clock $driver]
                set above $driver
                set input A
            }
        }
        set tried [dict create]
        set kept 0
        foreach candidate $candidates {
            lassign $candidate kind inst
            set name [$inst getName]
            if {[dict exists $tried $name]} {
                continue
            }
            dict set tried $name 1
            set master [[$inst getMaster] getName]
            set flavor [flavor_of $master]
            if {$kind eq "register"} {
                set next [expr {$flavor in {L R} ? "SL" : ""}]
            } else {
                set next [expr {[dict exists $slower $flavor] ? [dict get $slower $flavor] : ""}]
            }
            if {$next eq ""} {
                continue
            }
            set twin [$db findMaster [with_flavor $master $next]]
            if {$twin eq "NULL"} {
                continue
            }
            # The servers swap and time first, while this session times its own corner.
            set twin_name [$twin getName]
            dict for {corner channel} [dict merge $servers $tree_servers] {
                puts $channel [list try $name $twin_name $kind]
                flush $channel
            }
            $inst swapMaster $twin
            lassign [timing_now] new_wns new_tns
            set new_hold [dict create]
            set hold_ok 1
            set slew_ok 1
            dict for {corner channel} $servers {
                lassign [answer_of $channel $corner] corner_hold corner_slew
                dict set new_hold $corner $corner_hold
                if {$corner_hold < min([dict get $hold $corner], $eco_final_skew_hold_floor)} {
                    set hold_ok 0
                }
                if {$corner eq "tt"} {
                    set tt_slew $corner_slew
                }
                if {$corner eq "tt" && $kind eq "clock" && $corner_slew > $eco_final_skew_clock_slew_max} {
                    set slew_ok 0
                }
            }
            # A clock swap must leave the core tree inside both limits in every tree server's
            # mode and corner, since useful skew bought with the tree's insertion fails
            # check-physical (run 27: 16.6 ps at SS for 14 ps of setup).
            set tree_ok 1
            set new_tree [dict create]
            dict for {tree_name channel} $tree_servers {
                lassign [answer_of $channel $tree_name] insertion skew
                dict set new_tree $tree_name [list $insertion $skew]
                if {$kind eq "clock" && ($insertion > $eco_final_tree_insertion_max || $skew > $eco_final_tree_skew_max)} {
                    set tree_ok 0
                }
            }
            set tree_text ""
            if {$kind eq "clock"} {
                dict for {tree_name figures} $new_tree {
                    append tree_text [format ", tree %s %.1f/%.1f" $tree_name {*}$figures]
                }
            }
            set better [expr {$new_wns > $wns + 0.05 || ($new_wns >= $wns - 0.05 && $new_tns > $tns + 0.05)}]
            if {$better && $hold_ok && $slew_ok && $tree_ok} {
                if {![dict exists $swaps $name]} {
                    dict set swaps $name $master
                }
                puts "eco_final: kept $name $master to $next: setup [ps $wns] to [ps $new_wns], TNS [ps $tns] to [ps $new_tns], hold FF [ps [dict get $new_hold ff]], TT [ps [dict get $new_hold tt]]$tree_text"
                lassign [list $new_wns $new_tns $new_hold] wns tns hold
                incr kept
            } else {
                puts "eco_final: refused $name $master to $next: setup [ps $wns] to [ps $new_wns], TNS [ps $tns] to [ps $new_tns], hold FF [ps [dict get $new_hold ff]], TT [ps [dict get $new_hold tt]][expr {$kind eq "clock" ? ", clock slew at TT [ps $tt_slew]" : ""}]$tree_text"
                $inst swapMaster [$db findMaster $master]
                dict for {corner channel} [dict merge $servers $tree_servers] {
                    ask $channel $corner [list swap $name $master]
                }
            }
            if {$wns >= $eco_final_skew_target} {
                break
            }
        }
        puts "eco_final: pass $pass: $kept swaps kept, setup [ps $wns] ps, TNS [ps $tns] ps, hold FF [ps [dict get $hold ff]] ps, TT [ps [dict get $hold tt]] ps"
        if {$kept == 0} {
            break
        }
    }
    dict for {tree_name channel} $tree_servers {
        puts $channel quit
        flush $channel
        if {[catch {close $channel} message]} {
            error "eco_final: the $tree_name tree server ended with: $message"
        }
    }
    # The servers' hold must agree with a fresh reading of theirs at the end.
    dict for {corner channel} $servers {
        set final_hold [ask $channel $corner hold]
        puts "eco_final: $corner server reads hold [ps $final_hold] ps at the end"
        puts $channel quit
        flush $channel
        if {[catch {close $channel} message]} {
            error "eco_final: the $corner server ended with: $message"
        }
    }
    set list [open $::env(ECO_FINAL_SWAPS) w]
    dict for {name master} $swaps {
        puts $list "$name $master [[[$block findInst $name] getMaster] getName]"
    }
    close $list
    puts "eco_final: [dict size $swaps] cells swapped (list in $::env(ECO_FINAL_SWAPS))"
    report_final $report_dir/${final_name}.txt
    elapsed skew
    write_db $::env(ECO_FINAL_OUTPUT)
    exit
}

# SHIFT
# With FF alone (a generated clock's latency mixes corners in a session with several). A swap of
# the skew step is taken back when it sits on a SHIFT path whose hold at FF is under the floor:
# as the launch or capture register, or as a clock buffer above the capture register.
if {$step eq "shift"} {
    if {$open_corners ne "ff"} {
        error "eco_final: the SHIFT step runs with FF alone (OPEN_CORNERS=ff)"
    }
    set swaps [dict create]
    set list [open $::env(ECO_FINAL_SWAPS) r]
    foreach line [split [string trim [read $list]] "\n"] {
        if {$line eq ""} {
            continue
        }
        # Split on blanks, not as a Tcl list, which would drop the backslashes of the escaped
        # brackets that the database's names keep (before run 23 the step so never matched a
        # swapped register with an index in its name).
        set fields [regexp -all -inline {\S+} $line]
        if {[llength $fields] != 3} {
            error "eco_final: cannot read '$line' in $::env(ECO_FINAL_SWAPS)"
        }
        lassign $fields name before after
        if {[$block findInst $name] eq "NULL"} {
            error "eco_final: no instance $name (from $::env(ECO_FINAL_SWAPS))"
        }
        dict set swaps $name $before
    }
    close $list
    report_final $report_dir/${final_name}_shift_before.txt
    set reverted 0
    for {set round 1} {$round <= 5} {incr round} {
        set names [dict create]
        foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                          -slack_max $eco_final_shift_hold_floor] {
            set ends {}
            foreach side {startpoint endpoint} {
                set iterm [sta::sta_to_db_pin [get_property $path $side]]
                if {$iterm ne "NULL" && $iterm ne ""} {
                    lappend ends [$iterm getInst]
                }
            }
            set above {}
            if {[llength $ends] > 0} {
                set above [lindex $ends end]
                set input CLK
                for {set level 0} {$level < 3} {incr level} {
                    if {[$above findITerm $input] eq "NULL"} {
                        break
                    }
                    set driver [driver_of [$above findITerm $input]]
                    if {$driver eq "NULL"} {
                        break
                    }
                    lappend ends $driver
                    set above $driver
                    set input A
                }
            }
            foreach inst $ends {
                set name [$inst getName]
                if {[dict exists $swaps $name] && [dict get $swaps $name] ne [[$inst getMaster] getName]} {
                    dict set names $name 1
                }
            }
        }
        if {[dict size $names] == 0} {
            break
        }
        foreach name [dict keys $names] {
            [$block findInst $name] swapMaster [$db findMaster [dict get $swaps $name]]
            incr reverted
        }
        puts "eco_final: SHIFT round $round, [dict size $names] swaps taken back"
    }
    puts "eco_final: $reverted swaps taken back for SHIFT hold"
    report_final $report_dir/${final_name}_shift.txt
    elapsed shift
    write_db $::env(ECO_FINAL_OUTPUT)
    exit
}
