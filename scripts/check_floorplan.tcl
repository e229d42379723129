set failures 0

proc result {item passed detail} {
    global failures
    puts [format "%-5s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
    if {!$passed} {
        incr failures
    }
}

proc finish {} {
    global failures
    puts "check_floorplan: $failures items failed"
    exit [expr {$failures > 0}]
}

# INPUTS
set settings_file [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "flow/settings.tcl"}]
set database [expr {[info exists ::env(CHECK_DATABASE)] ? $::env(CHECK_DATABASE) : "build/dqp/4_place.odb"}]
if {![file exists $settings_file] || [catch {source $settings_file} message]} {
    result settings 0 "$settings_file cannot be read"
    finish
}
if {![file exists $database] || [catch {read_db $database} message]} {
    result database 0 "$database cannot be read"
    finish
}
result inputs 1 "$database with $settings_file"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}

# UTILIZATION
# Buffers and resized cells from placement repair are set apart, so the floorplan figure
# compares the netlist as floorplanned with its target.
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set macro_area 0.0
foreach inst $macros {
    set macro_area [expr {$macro_area + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
}
set all_area $macro_area
set floorplan_area $macro_area
set repair_cells 0
foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set all_area [expr {$all_area + $area}]
    if {[$inst getSourceType] eq "TIMING" || [regexp $repair_name_pattern [$inst getName]]} {
        incr repair_cells
        continue
    }
    set floorplan_area [expr {$floorplan_area + $area}]
}
set floorplan_utilization [expr {$floorplan_area / $core_area}]
result utilization [expr {abs($floorplan_utilization - $core_utilization) <= $utilization_tolerance}] \
    [format "%.1f%% at floorplan (target %.1f%% +- %.1f), %.1f%% with %d repair cells" \
        [expr {100 * $floorplan_utilization}] [expr {100 * $core_utilization}] \
        [expr {100 * $utilization_tolerance}] [expr {100 * $all_area / $core_area}] $repair_cells]

# OUTLINE
set core_ratio [expr {double([$core dx]) / [$core dy]}]
set die_ratio [expr {double([$die dx]) / [$die dy]}]
result outline [expr {abs($core_ratio / $core_aspect - 1) < 0.01 && abs($die_ratio / $core_aspect - 1) < 0.01}] \
    [format "core %.2f x %.2f um (%.3f), die %.2f x %.2f um (%.3f), target %.3f" \
        [microns [$core dx]] [microns [$core dy]] $core_ratio [microns [$die dx]] [microns [$die dy]] $die_ratio $core_aspect]

# MACROS
set expected 0
foreach {role spec} $macro_roles {
    incr expected [lindex $spec 2]
}
set bad_orientation {}
set not_flush {}
set missing_halo {}
set edge [expr {round(0.05 * $dbu)}]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R0 MY}} {
        lappend bad_orientation "[$inst getName] [$inst getOrient]"
    }
    if {abs([$box yMax] - [$core yMax]) > $edge && abs([$box yMin] - [$core yMin]) > $edge} {
        lappend not_flush [$inst getName]
    }
    set halo [$inst getHalo]
    if {$halo eq "NULL" || [microns [$halo xMin]] < $macro_halo - 1e-3 || [microns [$halo yMin]] < $macro_halo - 1e-3 ||
        [microns [$halo xMax]] < $macro_halo - 1e-3 || [microns [$halo yMax]] < $macro_halo - 1e-3} {
        lappend missing_halo [$inst getName]
    }
}
result macro_count [expr {[llength $macros] == $expected}] "[llength $macros] macros, $expected expected"
result macro_orientation [expr {[llength $bad_orientation] == 0}] "R0 or MY only [join $bad_orientation {, }]"
result macro_edges [expr {[llength $not_flush] == 0}] "flush with the north or south core edge [join $not_flush {, }]"

# A column may not stack two macros past the core height less the channel.
set stacked {}
foreach inst $macros {
    foreach other $macros {
        if {[string compare [$inst getName] [$other getName]] >= 0} {
            continue
        }
        set a [$inst getBBox]
        set b [$other getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
            [microns [expr {[$a getDY] + [$b getDY]}]] > [microns [$core dy]] - $stack_channel + 1e-3} {
            lappend stacked "[$inst getName] over [$other getName]"
        }
    }
}
result macro_columns [expr {[llength $stacked] == 0}] \
    [format "stacks leave %.0f um [join $stacked {, }]" $stack_channel]

# KEEP-OUTS
set intruders {}
foreach inst $macros {
    set box [$inst getBBox]
    set margin [expr {round($macro_halo * $dbu) - 1}]
    set x1 [expr {[$box xMin] - $margin}]
    set y1 [expr {[$box yMin] - $margin}]
    set x2 [expr {[$box xMax] + $margin}]
    set y2 [expr {[$box yMax] + $margin}]
    foreach cell $cells {
        if {![$cell isPlaced]} {
            continue
        }
        set cbox [$cell getBBox]
        if {[$cbox xMin] < $x2 && $x1 < [$cbox xMax] && [$cbox yMin] < $y2 && $y1 < [$cbox yMax]} {
            lappend intruders "[$cell getName] at [$inst getName]"
        }
    }
}
result keep_outs [expr {[llength $missing_halo] == 0 && [llength $intruders] == 0}] \
    [format "halo %.1f um: %d macros without it, %d cells inside %s" $macro_halo \
        [llength $missing_halo] [llength $intruders] [join [lrange $intruders 0 4] {, }]]

# PINS
proc side_of {box} {
    global die
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}

set wrong_side {}
set unplaced {}
set wrong_layer {}
set supply_pins {}
set pin_count 0
set layer_rank {}
set rank 0
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        dict set layer_rank [$layer getName] [incr rank]
    }
}
foreach bterm [$block getBTerms] {
    set name [string map {\\ {}} [$bterm getName]]
    set pins [$bterm getBPins]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        foreach pin $pins {
            foreach box [$pin getBoxes] {
                lappend supply_pins "$name:[[$box getTechLayer] getName]"
            }
        }
        continue
    }
    incr pin_count
    if {[llength $pins] == 0} {
        lappend unplaced $name
        continue
    }
    set expected_side ""
    set matched 0
    foreach {prefix side} $pin_sides {
        if {[string match $prefix* $name] && [string length $prefix] > $matched} {
            set expected_side $side
            set matched [string length $prefix]
        }
    }
    foreach pin $pins {
        foreach box [$pin getBoxes] {
            set side [side_of $box]
            if {$side ne $expected_side} {
                lappend wrong_side "$name $side (expected [expr {$expected_side eq "" ? "none" : $expected_side}])"
            }
            if {$name in $corner_pins && [microns [expr {[$box yMax] - [$core yMin]}]] > $corner_pin_span} {
                lappend wrong_side "$name [format %.1f [microns [$box yMin]]] um up the west edge"
            }
            set layer [[$box getTechLayer] getName]
            if {[dict get $layer_rank $layer] > [dict get $layer_rank $signal_layer_max] ||
                [dict get $layer_rank $layer] < [dict get $layer_rank [lindex $pin_layers_horizontal 0]]} {
                lappend wrong_layer "$name $layer"
            }
        }
    }
}
result pin_sides [expr {[llength $wrong_side] == 0 && [llength $unplaced] == 0}] \
    [format "%d signal pins, %d on the wrong side, %d unplaced %s" $pin_count [llength $wrong_side] \
        [llength $unplaced] [join [lrange [concat $wrong_side $unplaced] 0 5] {, }]]

# ROUTING LAYERS
set supply_wrong {}
foreach pin $supply_pins {
    if {![string match *:$supply_pin_layer $pin]} {
        lappend supply_wrong $pin
    }
}
set high_wires 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    foreach shape [$wire getShapes] {
        if {[dict get $layer_rank [[$shape getTechLayer] getName]] > [dict get $layer_rank $signal_layer_max]} {
            incr high_wires
        }
    }
}
result signal_layers [expr {[llength $wrong_layer] == 0 && $high_wires == 0}] \
    "pins on [lindex $pin_layers_horizontal 0] to $signal_layer_max, signal wires to $signal_layer_max: [llength $wrong_layer] pins and $high_wires wires above [join [lrange $wrong_layer 0 4] {, }]"
result supply_pins [expr {[llength $supply_pins] > 0 && [llength $supply_wrong] == 0}] \
    "[llength $supply_pins] supply pin shapes, [llength $supply_wrong] off $supply_pin_layer"

# SCAN
set plain_flops {}
set open_scan_pins {}
set scan_flops 0
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDFH|SDFL)} $master]} {
        incr scan_flops
        foreach pin {SE SI} {
            if {[[$inst findITerm $pin] getNet] eq "NULL"} {
                lappend open_scan_pins "[$inst getName]/$pin"
            }
        }
    } elseif {[regexp {^DFF} $master]} {
        lappend plain_flops [$inst getName]
    }
}
result scan_flops [expr {[llength $plain_flops] == 0 && [llength $open_scan_pins] == 0 && $scan_flops > 0}] \
    "$scan_flops scan flops, [llength $plain_flops] plain flops, [llength $open_scan_pins] open SE or SI\
    [join [lrange [concat $plain_flops $open_scan_pins] 0 4] {, }]"

# A chain is traced from its scan output back through buffers, inverters, its scan_mode gate and lock-up latches,
# flop by flop through SI, until it reaches a scan input port.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

set chains 0
set chain_lengths {}
foreach bterm [$block getBTerms] {
    set name [string map {\\ {}} [$bterm getName]]
    if {![string match scan_out* $name]} {
        continue
    }
    set net [$bterm getNet]
    set length 0
    set traced 0
    for {set step 0} {$step < 1000000} {incr step} {
        set found_input 0
        foreach port [$net getBTerms] {
            if {[string match scan_in* [$port getName]]} {
                set found_input 1
            }
        }
        if {$found_input} {
            set traced [expr {$length > 0}]
            break
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDFH|SDFL)} $master]} {
            incr length
            set net [[$inst findITerm SI] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^AND2} $master]} {
            # the scan_mode gate at a chain's output passes the chain through its A input
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^(DHL|DLL)} $master]} {
            # a lock-up latch passes the chain through its D input
            set net [[$inst findITerm D] getNet]
        } else {
            break
        }
        if {$net eq "NULL"} {
            break
        }
    }
    if {$traced} {
        incr chains
        lappend chain_lengths "$name:$length"
    }
}
# Chains 0 to 14 are stitched after placement, so a placed database holds only the RTL's own chain.
set expected_chains $scan_chain_count
if {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) eq "place"} {
    set expected_chains $rtl_scan_chain_count
}
result scan_chains [expr {$chains == $expected_chains}] \
    "$chains traced of $expected_chains ($scan_chain_count once stitched) [join $chain_lengths {, }]"

finish
