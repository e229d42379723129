source flow/settings.tcl
source flow/backend_settings.tcl
# SWAP_NAME names the stage's database and reports (5_6_eco after routing; 5_9_eco after the
# second routed ECO round), SWAP_DATABASE the routed database that it reads.
set swap_name [expr {[info exists ::env(SWAP_NAME)] ? $::env(SWAP_NAME) : "5_6_eco"}]
set open_database [expr {[info exists ::env(SWAP_DATABASE)] ? $::env(SWAP_DATABASE) : "$build_dir/5_5_route.odb"}]
source flow/open.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# THRESHOLD-VOLTAGE ECO
# Only threshold-voltage swaps are made on the routed block. The three flavors share footprint
# and pins, so no wire changes and the routing stays as it is. Registers keep their flavor, so
# the scan shift paths keep their hold.

# PARASITICS
# The kit has one set of extraction rules, so both scenes read the same SPEF. It comes from a
# session of its own (flow/extract.tcl), since extraction re-encodes the wires of the database
# in its session, and this one writes the database. A swap keeps the wires, so the SPEF of the
# routed block stands for the swapped one.
read_spef $::env(ECO_SPEF)

set ::clock_tree_built 1
read_constraints $::env(SDC_FAST)
set_propagated_clock [all_clocks]
set_dont_use $place_dont_use_cells

proc report_stage {file} {
    utl::teeFileBegin $file
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
    report_checks -path_delay max -scenes ss -digits 1
    report_checks -path_delay min -scenes ff -digits 1
    utl::teeFileEnd
}
report_stage $report_dir/${swap_name}_before.txt

proc flavor_of {master_name} {
    set flavor ""
    regexp {_ASAP7_75t_(L|R|SL)$} $master_name -> flavor
    return $flavor
}

set masters_before [dict create]
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# SETUP
# Every logic cell on a failing setup path at SS goes to its SLVT twin, worst paths first, and
# the timer is updated after each round. Registers and clock cells keep their flavor.
# repair_timing -sequence vt_swap crashed (signal 11) on this database, hence the loop.
# SWAP_KEEP names the masters that keep their flavor. After the second routed round it adds the
# XOR2, XNOR2 and HA cells, whose SLVT twins load with other arcs at FF than at SS (STA-1111):
# run 18's trial of this stage stopped in OpenSTA (Path::prevArc, signal 6) once such a cell was
# swapped and hold paths were listed.
set swap_keep [expr {[info exists ::env(SWAP_KEEP)] ? $::env(SWAP_KEEP) : {^(DFF|SDF|DHL|DLL|ICG)}}]
proc slvt_master {master} {
    global db
    if {![regsub {_ASAP7_75t_(L|R)$} [$master getName] {_ASAP7_75t_SL} name]} {
        return NULL
    }
    return [$db findMaster $name]
}

for {set round 1} {$round <= $eco_swap_rounds} {incr round} {
    set candidates [dict create]
    foreach path [find_timing_paths -path_delay max -scenes ss -group_path_count $eco_swap_paths -slack_max 0] {
        foreach point [get_property $path points] {
            set iterm [sta::sta_to_db_pin [get_property $point pin]]
            if {$iterm eq "NULL" || $iterm eq ""} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp $swap_keep [[$inst getMaster] getName]]} {
                continue
            }
            dict set candidates [$inst getName] 1
        }
    }
    set swapped_now 0
    foreach name [dict keys $candidates] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        set twin [slvt_master [$inst getMaster]]
        if {$twin ne "NULL"} {
            $inst swapMaster $twin
            incr swapped_now
        }
    }
    puts "eco: setup round $round, $swapped_now cells to SLVT"
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    if {$swapped_now == 0} {
        break
    }
}

# HOLD
# A faster cell can break hold on a path that it shares. Each swapped cell on a failing hold path
# goes back to its old master, until hold is met or no swapped cell is left on a failing path.
proc swapped_on_hold_paths {} {
    global masters_before
    set names {}
    foreach path [find_timing_paths -path_delay min -scenes ff -group_path_count 10000 -slack_max 0] {
        foreach point [get_property $path points] {
            set iterm [sta::sta_to_db_pin [get_property $point pin]]
            if {$iterm eq "NULL" || $iterm eq ""} {
                continue
            }
            set inst [$iterm getInst]
            set name [$inst getName]
            if {[dict exists $masters_before $name] && [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
                dict set names $name 1
            }
        }
    }
    return [dict keys $names]
}

for {set round 1} {$round <= 5} {incr round} {
    set reverted [swapped_on_hold_paths]
    if {[llength $reverted] == 0} {
        break
    }
    foreach name $reverted {
        set inst [$block findInst $name]
        $inst swapMaster [$db findMaster [dict get $masters_before $name]]
    }
    puts "eco: hold round $round, [llength $reverted] swaps taken back"
}

# SWAP COUNT AND SLVT SHARE
set swapped 0
set slvt 0
set cells 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    if {[string match *FILLER* $master_name] || [string match *DECAP* $master_name] || [string match TAPCELL* $master_name]} {
        continue
    }
    incr cells
    if {[flavor_of $master_name] eq "SL"} {
        incr slvt
    }
    if {[dict get $masters_before [$inst getName]] ne $master_name} {
        incr swapped
    }
}
set share [expr {double($slvt) / $cells}]
puts [format "eco: %d cells swapped, SLVT %.1f%% of %d cells" $swapped [expr {100 * $share}] $cells]
if {$share > $eco_slvt_share_max} {
    error [format "eco: SLVT share %.1f%% over %.0f%%" [expr {100 * $share}] [expr {100 * $eco_slvt_share_max}]]
}

report_stage $report_dir/${swap_name}.txt
write_db $build_dir/${swap_name}.odb
