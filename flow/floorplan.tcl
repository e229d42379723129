source flow/settings.tcl
set open_netlist $build_dir/1_synth.v
source flow/open.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc master_area {master} {
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# AREA
# Flops are counted at their scan size, since every one is swapped below.
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
    if {[regexp {^(DFFHQNx\d)_(ASAP7_75t_\w+)$} [$master getName] -> base suffix]} {
        set scan_master [$db findMaster [dict get $scan_flop_map $base]_$suffix]
        set scan_growth [expr {$scan_growth + [master_area $scan_master] - [master_area $master]}]
    }
}
set placed_area [expr {$cell_area + $scan_growth + $macro_area}]

foreach lib [$db getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} {
        break
    }
}
set row_height [microns [$site getHeight]]
set site_width [microns [$site getWidth]]

# The core height is a multiple of eight rows (2.16 um), which is also a multiple of the M4
# pitch, so macros flush with the north edge keep their pins on M4 tracks.
set height_step [expr {8 * $row_height}]
set core_height [expr {round(sqrt($placed_area / $core_utilization / $core_aspect) / $height_step) * $height_step}]
set core_width [expr {round($core_height * $core_aspect / $site_width) * $site_width}]
puts [format "floorplan: the netlist alone would give a core of %.3f x %.3f um" $core_width $core_height]

# The frozen outline is used as long as the netlist still fills it to the target.
lassign $frozen_core core_width core_height
set frozen_utilization [expr {$placed_area / ($core_width * $core_height)}]
if {abs($frozen_utilization - $core_utilization) > $utilization_tolerance} {
    error [format "floorplan: the frozen core is %.1f%% full, against %.0f%%" \
        [expr {100 * $frozen_utilization}] [expr {100 * $core_utilization}]]
}
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]

puts [format "floorplan: cells %.1f um2, scan growth %.1f um2, macros %.1f um2" $cell_area $scan_growth $macro_area]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
    $core_width $core_height $die_width $die_height \
    [expr {100.0 * $placed_area / ($core_width * $core_height)}]]

initialize_floorplan \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y \
        [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]] \
    -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_llx [microns [$core xMin]]
set core_lly [microns [$core yMin]]
set core_urx [microns [$core xMax]]
set core_ury [microns [$core yMax]]

# SCAN FLOPS
# SI joins the flop's own D net until the chains are stitched by location, so no tie net
# spans the block and shift mode captures the functional data.
set scan_enable_net [$block findNet $scan_enable_port]
if {$scan_enable_net eq "NULL"} {
    error "floorplan: no net $scan_enable_port"
}
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^(DFFHQNx\d)_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> base suffix]} {
        continue
    }
    set scan_master [$db findMaster [dict get $scan_flop_map $base]_$suffix]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable_net
    [$scan_inst findITerm SI] connect [dict get $nets D]
    incr swapped
}
puts "floorplan: $swapped flops swapped for scan flops"

# MACROS
proc macros_of {role} {
    global block macro_roles
    lassign [dict get $macro_roles $role] master_name pattern count
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != $count} {
        error "floorplan: $count $role macros expected ($master_name, $pattern), found [llength $found]"
    }
    return [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $found]
}

proc macro_width {inst} {
    return [microns [[$inst getMaster] getWidth]]
}

proc macro_height {inst} {
    return [microns [[$inst getMaster] getHeight]]
}

# Locations are core-relative lower-left corners.
proc place_at {inst x y orientation} {
    global core_llx core_lly macro_halo dbu
    place_macro -macro_name [$inst getName] \
        -location [list [expr {$core_llx + $x}] [expr {$core_lly + $y}]] \
        -orientation $orientation
    $inst setPlacementStatus FIRM

    # set_macro_halo keeps the halo in the macro placer only, so it is written to the database.
    set margin [expr {round($macro_halo * $dbu)}]
    odb::dbBox_create $inst $margin $margin $margin $margin
}

# Banks: two back-to-back pairs on the north edge, each pair's pins facing its channel.
# The channels hold the first stage of the bank mux, so they get no blockage: partial
# blockages there made detailed placement fail (DPL-0036) and soft ones emptied them.
lassign [macros_of bank] bank0 bank1 bank2 bank3
set bank_width [macro_width $bank0]
set bank_height [macro_height $bank0]
set bank_y [expr {$core_height - $bank_height}]
set x [expr {round($bank_west_offset * $core_width)}]
place_at $bank0 $x $bank_y MY
set x [expr {$x + $bank_width + $bank_channel}]
place_at $bank1 $x $bank_y R0
set x [expr {$x + $bank_width}]
place_at $bank2 $x $bank_y MY
set x [expr {$x + $bank_width + $bank_channel}]
place_at $bank3 $x $bank_y R0
set banks_east [expr {$x + $bank_width}]

# Pointer store: a pair on the north-east, pins facing a shared channel
lassign [macros_of pointer] pointer0 pointer1
set pointer_width [macro_width $pointer0]
set pointer_y [expr {$core_height - [macro_height $pointer0]}]
set x [expr {$core_width - round($pointer_east_offset * $core_width) - $pointer_width}]
place_at $pointer1 $x $pointer_y R0
set x [expr {$x - $bank_channel - $pointer_width}]
place_at $pointer0 $x $pointer_y MY
set pointer_west $x

# Reorder buffer: south edge under the pointer store, pins facing the retire logic to the west
set reorder [macros_of reorder]
place_at $reorder $pointer_west 0 R0

# Queue state: south-west, beside the clock switch corner, pins west toward the notice intake
set queue_state [macros_of queue_state]
set queue_state_x [expr {$clock_switch_size + $macro_halo}]
place_at $queue_state $queue_state_x 0 R0

# Return FIFOs: south edge behind the memory pins
lassign [macros_of fifo] fifo0 fifo1 fifo2
set fifo_width [macro_width $fifo0]
set fifo_height [macro_height $fifo0]
set x [expr {max(round($fifo_west_offset * $core_width), $queue_state_x + [macro_width $queue_state] + 2 * $macro_halo)}]
set south_west $x
place_at $fifo0 $x 0 MY
set x [expr {$x + $fifo_width + $fifo_channel}]
place_at $fifo1 $x 0 R0
set x [expr {$x + $fifo_width}]
place_at $fifo2 $x 0 MY
set south_east [expr {$x + $fifo_width}]

# Tag table: north edge between the banks and the pointer store, pins east toward the pointer
# channel. On the south edge beside the FIFOs it walled off the return data's way east, and
# global routing overflowed on M6, the only horizontal layer over a macro (run 11).
set tag [macros_of tag]
set x [expr {$pointer_west - $bank_channel - [macro_width $tag]}]
place_at $tag $x [expr {$core_height - [macro_height $tag]}] MY

# A column may not stack two macros past the core height less the channel.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    foreach other $macros {
        set a [$inst getBBox]
        set b [$other getBBox]
        if {[string compare [$inst getName] [$other getName]] < 0 &&
            [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
            [microns [expr {[$a getDY] + [$b getDY]}]] > $core_height - $stack_channel + 1e-3} {
            error "floorplan: [$inst getName] and [$other getName] leave less than $stack_channel um"
        }
    }
}

# ROWS AND TAPS
tapcell \
    -distance 25 \
    -tapcell_master $tap_cell \
    -endcap_master $tap_cell \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

# CLOCK SWITCH
# The glitch-free mux, its flops and test muxes are fixed in the southwest corner beside
# the clock pins. Global placement ignores fences here (GPL-0304), so the cells are packed
# into the corner rows by hand, between the taps, and marked FIRM.
set switch_insts {}
foreach inst [$block getInsts] {
    if {[string match $clock_switch_pattern [$inst getName]]} {
        lappend switch_insts $inst
    }
}
if {[llength $switch_insts] == 0} {
    error "floorplan: no cells match $clock_switch_pattern"
}
set switch_insts [lsort -decreasing -command {apply {{a b} {
    expr {[[$a getMaster] getWidth] - [[$b getMaster] getWidth]}
}}} $switch_insts]

set corner_rows {}
foreach row [$block getRows] {
    set origin [$row getOrigin]
    if {[lindex $origin 0] == [$core xMin] && [lindex $origin 1] < [$core yMin] + round($clock_switch_size * $dbu)} {
        lappend corner_rows [list [lindex $origin 1] $row]
    }
}
set corner_rows [lsort -integer -index 0 $corner_rows]

set site_dbu [$site getWidth]
set limit_x [expr {[$core xMin] + round($clock_switch_size * $dbu)}]
set pending $switch_insts
foreach entry $corner_rows {
    lassign $entry row_y row
    set taken {}
    foreach other [$block getInsts] {
        if {[$other isPlaced] && [[$other getBBox] yMin] == $row_y} {
            lappend taken [list [[$other getBBox] xMin] [[$other getBBox] xMax]]
        }
    }
    set x [$core xMin]
    set waiting {}
    foreach inst $pending {
        set width [[$inst getMaster] getWidth]
        set moved 1
        while {$moved} {
            set moved 0
            foreach span $taken {
                if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
                    set x [lindex $span 1]
                    set moved 1
                }
            }
        }
        set x [expr {[$core xMin] + (($x - [$core xMin] + $site_dbu - 1) / $site_dbu) * $site_dbu}]
        if {$x + $width > $limit_x} {
            lappend waiting $inst
            continue
        }
        $inst setOrient [$row getOrient]
        $inst setLocation $x $row_y
        $inst setPlacementStatus FIRM
        lappend taken [list $x [expr {$x + $width}]]
        set x [expr {$x + $width}]
    }
    set pending $waiting
    if {[llength $pending] == 0} {
        break
    }
}
if {[llength $pending] > 0} {
    error "floorplan: [llength $pending] clock switch cells do not fit in the corner"
}
puts "floorplan: [llength $switch_insts] clock switch cells fixed in the southwest corner"

# PINS
proc ports_with_prefix {prefix} {
    global block
    set names {}
    foreach bterm [$block getBTerms] {
        set name [string map {\\ {}} [$bterm getName]]
        if {[string match $prefix* $name] && [[$bterm getNet] getSigType] ni {POWER GROUND}} {
            lappend names $name
        }
    }
    return [lsort -dictionary $names]
}

set pin_bottom [expr {$core_lly + 1.0}]
foreach name $corner_pins {
    place_pin -pin_name $name -layer [lindex $pin_layers_horizontal 0] \
        -location [list 0 $pin_bottom] -force_to_die_boundary
    set pin_bottom [expr {$pin_bottom + 1.0}]
}

# Commands and notices take the middle of the west edge, clear of the clock pins at its south end.
set west_low [expr {$core_lly + (1 - $west_pin_span) / 2 * $core_height}]
set regions [list \
    west [format "left:%.2f-%.2f" $west_low [expr {$west_low + $west_pin_span * $core_height}]] \
    east right:* \
    north top:*]
dict set regions south [format "bottom:%.2f-%.2f" [expr {$core_llx + $south_west}] [expr {$core_llx + $south_east + 60.0}]]
foreach {prefix side} $pin_sides {
    if {$prefix in $corner_pins} {
        continue
    }
    set names [ports_with_prefix $prefix]
    if {[llength $names] == 0} {
        error "floorplan: no port starts with $prefix"
    }
    set_io_pin_constraint -region [dict get $regions $side] -pin_names $names
}
place_pins \
    -hor_layers $pin_layers_horizontal \
    -ver_layers $pin_layers_vertical \
    -corner_avoidance 2.0 \
    -min_distance 0.2

# REPORT
report_design_area
write_db $build_dir/2_floorplan.odb
