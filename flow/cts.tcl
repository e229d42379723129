source flow/settings.tcl
source flow/backend_settings.tcl
set open_database $build_dir/5_1_scan.odb
source flow/open.tcl
read_constraints $::env(SDC_FAST)
set_dont_use $place_dont_use_cells

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc plain {name} {
    return [string map {\\ {}} $name]
}

# SLVT CLOCK CELLS
dict for {name master_name} $clock_vt_swaps {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "cts: no instance $name"
    }
    $inst swapMaster [$db findMaster $master_name]
}
set gate_master [$db findMaster $clock_gate_cell]
set gates 0
foreach inst [$block getInsts] {
    if {[string match ICGx1_ASAP7_75t_R [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_master
        incr gates
    }
}
puts "cts: $gates clock gates swapped to $clock_gate_cell"

# CLOCK PORT BUFFERS
# Each core clock port gets a buffer of its own ahead of the switch. It is the first level of the
# core tree and counts in its insertion delay.
foreach port_name $clock_port_buffered {
    set port_net [[$block findBTerm $port_name] getNet]
    set buffered [odb::dbNet_create $block ${port_name}_buffered]
    $buffered setSigType CLOCK
    $port_net setSigType CLOCK
    foreach iterm [$port_net getITerms] {
        $iterm disconnect
        $iterm connect $buffered
    }
    set buffer [odb::dbInst_create $block [$db findMaster $clock_port_buffer] clock_port_buffer_$port_name]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $buffered
    set port_box [[$block findBTerm $port_name] getBBox]
    $buffer setLocation [expr {[$port_box xMax] + int(1.5 * $dbu)}] [$port_box yMin]
    $buffer setPlacementStatus PLACED
}

# MACRO CLOCK PINS
# The tree builder would give the macros a tree of their own, clocked well ahead of the
# registers. Their clock pins are taken off here and put on the register tree below.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [string match *clk [[$iterm getMTerm] getName]]} {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                lappend macro_clocks [list $iterm [$net getName]]
                $iterm disconnect
            }
        }
    }
}
puts "cts: [llength $macro_clocks] macro clock pins held out of the tree build"

# GATE CLONES
# A gate whose registers do not fit one leaf is cloned, one clone for each group of nearby
# registers, so that every gate is the last level of the tree. The clones share the gate's enable
# and test enable.
proc register_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set master_name [[[$iterm getInst] getMaster] getName]
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master_name]} {
            lappend pins $iterm
        }
    }
    return $pins
}

# Halves a group of pins across its longer side until each part fits a leaf, in count and in
# spread (half perimeter of the pins' box, in um).
proc split_pins {pins limit spread} {
    global dbu
    if {[llength $pins] <= 1} {
        return [list $pins]
    }
    set points {}
    set x_min 1e12
    set x_max -1e12
    set y_min 1e12
    set y_max -1e12
    foreach pin $pins {
        lassign [$pin getAvgXY] found x y
        lappend points [list $pin $x $y]
        set x_min [expr {min($x_min, $x)}]
        set x_max [expr {max($x_max, $x)}]
        set y_min [expr {min($y_min, $y)}]
        set y_max [expr {max($y_max, $y)}]
    }
    if {[llength $pins] <= $limit && ($x_max - $x_min) + ($y_max - $y_min) <= $spread * $dbu} {
        return [list $pins]
    }
    set axis [expr {($x_max - $x_min) >= ($y_max - $y_min) ? 1 : 2}]
    set sorted {}
    foreach point [lsort -real -index $axis $points] {
        lappend sorted [lindex $point 0]
    }
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_pins [lrange $sorted 0 [expr {$half - 1}]] $limit $spread] \
        [split_pins [lrange $sorted $half end] $limit $spread]]
}

# Every gate is placed at the center of its registers.
proc move_to_center {inst pins} {
    set x_sum 0
    set y_sum 0
    foreach pin $pins {
        lassign [$pin getAvgXY] found x y
        set x_sum [expr {$x_sum + $x}]
        set y_sum [expr {$y_sum + $y}]
    }
    $inst setLocation [expr {int($x_sum / [llength $pins])}] [expr {int($y_sum / [llength $pins])}]
    $inst setPlacementStatus PLACED
}

set clones 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
        continue
    }
    set groups [split_pins [register_pins $gated] $cts_leaf_limit $cts_leaf_spread]
    if {[llength [lindex $groups 0]] > 0} {
        move_to_center $inst [lindex $groups 0]
    }
    set index 0
    foreach group [lrange $groups 1 end] {
        incr index
        set clone [odb::dbInst_create $block [$inst getMaster] [$inst getName]_clone$index]
        set net [odb::dbNet_create $block [$gated getName]_clone$index]
        $net setSigType CLOCK
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
            }
        }
        [$clone findITerm GCLK] connect $net
        foreach pin $group {
            $pin disconnect
            $pin connect $net
        }
        move_to_center $clone $group
        incr clones
    }
}
global_connect
puts "cts: $clones gate clones for leaves of at most $cts_leaf_limit registers and $cts_leaf_spread um"

# CORE LEAVES
# Ungated registers get a leaf buffer for each group, and each core macro pin one of its own, so
# that every core sink sits one leaf below the tree, gated or not. The leaf buffers are matched in
# delay to the clock gate at a leaf's load, and a macro clock pin loads its buffer with 25 fF.
set core_gate [$block findInst [dict get $domain_roots core]]
set core_root [[$core_gate findITerm Y] getNet]

proc add_leaf {name master input pins x y} {
    global block db
    set leaf [odb::dbInst_create $block [$db findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$leaf findITerm A] connect $input
    [$leaf findITerm Y] connect $net
    foreach pin $pins {
        $pin disconnect
        $pin connect $net
    }
    $leaf setLocation [expr {int($x)}] [expr {int($y)}]
    $leaf setPlacementStatus PLACED
    return $leaf
}

set leaf_index 0
foreach group [split_pins [register_pins $core_root] $cts_leaf_limit $cts_leaf_spread] {
    set leaf [add_leaf clock_leaf_$leaf_index $cts_leaf_buffer $core_root $group 0 0]
    move_to_center $leaf $group
    incr leaf_index
}
puts "cts: $leaf_index leaf buffers for ungated registers"

set other_macro_clocks {}
foreach entry $macro_clocks {
    lassign $entry iterm root_name
    if {$root_name eq [$core_root getName]} {
        lassign [$iterm getAvgXY] found x y
        add_leaf clock_leaf_$leaf_index $cts_macro_leaf_buffer $core_root [list $iterm] $x $y
        incr leaf_index
    } else {
        lappend other_macro_clocks $entry
    }
}
set macro_clocks $other_macro_clocks

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# CORE TRUNK
# The trunk runs from the output gate to the middle of the leaves' box, with a large buffer every
# cts_trunk_step um and the last one at that middle. Only these few nets get the spaced rule.
set x_min 1e12
set x_max -1e12
set y_min 1e12
set y_max -1e12
set leaf_pins {}
foreach iterm [$core_root getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    lappend leaf_pins $iterm
    lassign [$iterm getAvgXY] found x y
    set x_min [expr {min($x_min, $x)}]
    set x_max [expr {max($x_max, $x)}]
    set y_min [expr {min($y_min, $y)}]
    set y_max [expr {max($y_max, $y)}]
}
lassign [[$core_gate findITerm Y] getAvgXY] found start_x start_y
set center_x [expr {($x_min + $x_max) / 2.0}]
set center_y [expr {($y_min + $y_max) / 2.0}]
set trunk_length [expr {(abs($center_x - $start_x) + abs($center_y - $start_y)) / $dbu}]
set trunk_stages [expr {max(1, int(ceil($trunk_length / $cts_trunk_step)))}]
foreach iterm $leaf_pins {
    $iterm disconnect
}

# The rule keeps the default width, since the deck rejects M6 and M7 wires at twice the minimum
# width (M6.W.3, M7.W.3), and doubles the spacing on the trunk layers. It needs an entry for every
# routing layer. Without one for the layer that a segment lands
# on, global routing crashed while it estimated that net's parasitics (signal 11 in layerRC).
set trunk_rule [odb::dbTechNonDefaultRule_create $block clock_trunk_rule]
foreach layer [[$db getTech] getLayers] {
    if {[$layer getType] ne "ROUTING"} {
        continue
    }
    set factor [expr {[lsearch $cts_trunk_layers [$layer getName]] >= 0 ? 2 : 1}]
    set layer_rule [odb::dbTechLayerRule_create $trunk_rule $layer]
    $layer_rule setWidth [$layer getWidth]
    $layer_rule setSpacing [expr {$factor * [$layer getSpacing]}]
}

proc add_tree_buffer {name master input x y} {
    global block db
    set buffer [odb::dbInst_create $block [$db findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    return $net
}

set trunk_net $core_root
for {set stage 0} {$stage <= $trunk_stages} {incr stage} {
    set share [expr {double($stage) / $trunk_stages}]
    $trunk_net setNonDefaultRule $trunk_rule
    set trunk_net [add_tree_buffer clock_trunk_$stage $cts_trunk_buffer $trunk_net \
        [expr {$start_x + $share * ($center_x - $start_x)}] [expr {$start_y + $share * ($center_y - $start_y)}]]
}
puts [format "cts: core trunk of %d buffers over %.1f um to (%.1f, %.1f)" [expr {$trunk_stages + 1}] $trunk_length \
    [expr {$center_x / $dbu}] [expr {$center_y / $dbu}]]

# CORE DISTRIBUTION
# An H-tree from the trunk's end: every buffer drives an H of wire to four children at the
# centres of the quarters of its box, cts_htree_levels times, so that every tap is the same number
# of buffers and the same wire length from the trunk. Its nets get the trunk's rule, and
# flow/clock_guides.tcl routes them on M6 and M7.
set taps [list [list $trunk_net $center_x $center_y [expr {$x_max - $x_min}] [expr {$y_max - $y_min}]]]
set htree_buffers {}
for {set level 0} {$level < $cts_htree_levels} {incr level} {
    set master [lindex $cts_htree_buffers $level]
    set next {}
    foreach tap $taps {
        lassign $tap net x y width height
        $net setNonDefaultRule $trunk_rule
        # The upper H's are long: a second driver beside the first takes the east half, so each
        # driver sees half the wire and two loads.
        set east_net $net
        if {$level < $cts_htree_split_levels} {
            set driver [[driver_of $net] getInst]
            set east_net [add_tree_buffer clock_hsplit_${level}_[llength $next] [[$driver getMaster] getName] \
                [[$driver findITerm A] getNet] $x $y]
            $east_net setNonDefaultRule $trunk_rule
        }
        foreach side_y {-1 1} {
            foreach side_x {-1 1} {
                set name clock_htree_${level}_[llength $next]
                set child_x [expr {$x + $side_x * $width / 4.0}]
                set child_y [expr {$y + $side_y * $height / 4.0}]
                lappend htree_buffers $name
                lappend next [list [add_tree_buffer $name $master [expr {$side_x > 0 ? $east_net : $net}] $child_x $child_y] \
                    $child_x $child_y [expr {$width / 2.0}] [expr {$height / 2.0}]]
            }
        }
    }
    set taps $next
}

# LOCAL TREES
# Each leaf goes to the tap of its region. The region's leaves are grouped by the leaf rule, and
# each group gets a local buffer at its center, so the depth is the same everywhere.
set pins_by_tap {}
foreach iterm $leaf_pins {
    lassign [$iterm getAvgXY] found x y
    set best 0
    set best_distance 1e15
    set index 0
    foreach tap $taps {
        lassign $tap net tap_x tap_y width height
        if {abs($x - $tap_x) <= $width / 2.0 + 1 && abs($y - $tap_y) <= $height / 2.0 + 1} {
            set best $index
            break
        }
        set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
        if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    dict lappend pins_by_tap $best $iterm
}
set local_index 0
set split_index 0
dict for {index pins} $pins_by_tap {
    set tap_net [lindex $taps $index 0]
    set local_inputs {}
    foreach group [split_pins $pins $cts_local_limit $cts_local_spread] {
        set leaf [add_leaf clock_local_$local_index $cts_local_buffer $tap_net $group 0 0]
        move_to_center $leaf $group
        lappend local_inputs [$leaf findITerm A]
        incr local_index
    }

    # A tap with more local buffers than the limit is the late end of the tree (run 27's
    # latest sink sat behind a tap with 16). Its local buffers are split into nearby groups,
    # and each further group gets a tap buffer of its own beside the first.
    if {$cts_tap_local_limit > 0 && [llength $local_inputs] > $cts_tap_local_limit} {
        set tap_inst [[driver_of $tap_net] getInst]
        set tap_input [[$tap_inst findITerm A] getNet]
        set groups [split_pins $local_inputs $cts_tap_local_limit 1e6]
        foreach group [lrange $groups 1 end] {
            set tap [add_leaf clock_tap_$split_index [[$tap_inst getMaster] getName] $tap_input $group 0 0]
            move_to_center $tap $group
            incr split_index
        }
    }
}

# A tap's buffer is sized to the number of local buffers that it drives.
set tap_nets {}
foreach tap $taps {
    lappend tap_nets [lindex $tap 0]
}
for {set index 0} {$index < $split_index} {incr index} {
    lappend tap_nets [[[$block findInst clock_tap_$index] findITerm Y] getNet]
}
foreach tap_net $tap_nets {
    set loads [expr {[llength [$tap_net getITerms]] - 1}]
    foreach {bound master} $cts_tap_buffers {
        if {$loads <= $bound} {
            [[driver_of $tap_net] getInst] swapMaster [$db findMaster $master]
            break
        }
    }
}

# Taps over macros drive nothing. They are removed bottom up, with every H-tree buffer that is
# left without a load.
set unused 0
foreach name [lreverse $htree_buffers] {
    set inst [$block findInst $name]
    set net [[$inst findITerm Y] getNet]
    if {[llength [$net getITerms]] == 1} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr unused
    }
}
global_connect
puts "cts: [llength $taps] taps and $split_index more for split regions, $unused unused H-tree buffers removed, $local_index local buffers over [llength $leaf_pins] leaves"

# EARLY LEAVES
# Leaves of the listed registers hang on their tap's net instead of a local buffer, so that they
# are clocked one local buffer earlier (useful skew built into the tree, for launch registers
# whose paths are longest). The balance leaves their sinks out.
set early_leaves 0
set ::early_sinks [dict create]
if {[llength $cts_early_registers] > 0} {
    for {set index 0} {$index < $local_index} {incr index} {
        set local [$block findInst clock_local_$index]
        set local_net [[$local findITerm Y] getNet]
        set tap_net [[$local findITerm A] getNet]
        foreach iterm [$local_net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set leaf [$iterm getInst]
            set output [$leaf findITerm [expr {[string match ICG* [[$leaf getMaster] getName]] ? "GCLK" : "Y"}]]
            if {$output eq "NULL"} {
                continue
            }
            set early 0
            foreach sink [$output getNet] {
                foreach pin [$sink getITerms] {
                    foreach pattern $cts_early_registers {
                        if {[string match $pattern [[$pin getInst] getName]]} {
                            set early 1
                        }
                    }
                }
            }
            if {$early} {
                $iterm disconnect
                $iterm connect $tap_net
                foreach pin [[$output getNet] getITerms] {
                    if {[$pin isInputSignal]} {
                        dict set ::early_sinks [string map {\\ {}} "[[$pin getInst] getName]/[[$pin getMTerm] getName]"] 1
                    }
                }
                incr early_leaves
            }
        }
    }
}
puts "cts: $early_leaves leaves of early registers moved onto their taps' nets"

# CORE BALANCE
# The taps, then the local buffers, that reach their registers early at SS are given slower
# masters, one step a round, until they are within cts_balance_tolerance ps of the late end (the
# cts_balance_quantile of their mean arrivals). The late ones already have the fastest master.
proc sink_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {![[$inst getMaster] isBlock] && ([string match BUF* $master_name] || [string match ICG* $master_name])} {
            set output [$inst findITerm [expr {[string match ICG* $master_name] ? "GCLK" : "Y"}]]
            set pins [concat $pins [sink_pins [$output getNet]]]
        } else {
            lappend pins [get_pins [plain "[$inst getName]/[[$iterm getMTerm] getName]"]]
        }
    }
    return $pins
}

proc balance {drivers masters rounds} {
    global db cts_balance_tolerance cts_balance_quantile
    set sinks {}
    foreach driver $drivers {
        dict set sinks $driver [sink_pins [[$driver findITerm Y] getNet]]
    }
    for {set round 0} {$round < $rounds} {incr round} {
        estimate_parasitics -placement
        set means {}
        foreach driver $drivers {
            set total 0.0
            set pins {}
            foreach pin [dict get $sinks $driver] {
                if {![dict exists $::early_sinks [string map {\\ {}} [get_full_name $pin]]]} {
                    lappend pins $pin
                }
            }
            foreach pin $pins {
                set total [expr {$total + [get_property $pin arrival_max_rise]}]
            }
            dict set means $driver [expr {$total / max(1, [llength $pins])}]
        }
        set sorted [lsort -real [dict values $means]]
        set target [lindex $sorted [expr {int($cts_balance_quantile * ([llength $sorted] - 1))}]]
        set slowed 0
        foreach driver $drivers {
            set step [lsearch $masters [[$driver getMaster] getName]]
            if {[dict get $means $driver] < $target - $cts_balance_tolerance && $step >= 0 && $step < [llength $masters] - 1} {
                $driver swapMaster [$db findMaster [lindex $masters [expr {$step + 1}]]]
                incr slowed
            }
        }
        puts [format "cts: balance round %d, target %.1f ps, spread %.1f ps, %d slowed" $round $target \
            [expr {[lindex $sorted end] - [lindex $sorted 0]}] $slowed]
        if {$slowed == 0} {
            break
        }
    }
}

set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $cts_clock_wire_layer
# The switch's enable flops would carry the clock as data through the output gate to every sink
# (run 27's targets read 1,111 ps), so their leg muxes are cut while the tree is balanced.
set switch_legs [get_cells {u_clock_switch.u_fast_leg_mux.* u_clock_switch.u_slow_leg_mux.*}]
set_disable_timing $switch_legs
set tap_drivers {}
for {set index 0} {$index < [llength $taps]} {incr index} {
    set inst [$block findInst clock_htree_[expr {$cts_htree_levels - 1}]_$index]
    if {$inst ne "NULL"} {
        lappend tap_drivers $inst
    }
}
for {set index 0} {$index < $split_index} {incr index} {
    lappend tap_drivers [$block findInst clock_tap_$index]
}
balance $tap_drivers $cts_tap_balance_masters $cts_balance_rounds
set local_drivers {}
for {set index 0} {$index < $local_index} {incr index} {
    lappend local_drivers [$block findInst clock_local_$index]
}
if {[llength $local_drivers] > 0} {
    balance $local_drivers $cts_local_balance_masters $cts_balance_rounds
}
unset_disable_timing $switch_legs

# CTS_TREE_ONLY stops here, so that tree variants can be compared by flow/clock_levels.tcl.
if {[info exists ::env(CTS_TREE_ONLY)]} {
    write_db $build_dir/5_2_cts_balanced.odb
    exit
}

# TREES
# The memory and ring domains get the tree builder's trees from their roots.
set tree_nets {}
dict for {domain root_name} $domain_roots {
    if {$domain ne "core"} {
        lappend tree_nets [[[[$block findInst $root_name] findITerm Y] getNet] getName]
    }
}

# The platform's clock wire estimate is for M2, and the trees are routed on M4 to M7.
set_wire_rc -clock -layer $cts_clock_wire_layer
clock_tree_synthesis \
    -clk_nets [join $tree_nets " "] \
    -root_buf $cts_root_buffer \
    -buf_list $cts_buffers \
    -sink_clustering_enable \
    -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -macro_clustering_size $cts_gate_cluster_size \
    -macro_clustering_max_diameter $cts_gate_cluster_diameter \
    -apply_ndr none \
    -repair_clock_nets

proc is_buffer {iterm} {
    return [string match BUF* [[[$iterm getInst] getMaster] getName]]
}

# MEMORY MACRO CLOCK PINS
# Each pin of the memory domain gets a buffer of its own, fed from the net that feeds the nearest
# register leaf of its domain and placed halfway to that leaf. A pin far from every leaf gets a
# second buffer at the leaf, so that the long wire does not load the leaves' net. A register leaf
# has no gate above it.
proc root_net_of {net} {
    while {1} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return $net
        }
        set master_name [[[$driver getInst] getMaster] getName]
        if {[string match BUF* $master_name]} {
            set net [[[$driver getInst] findITerm A] getNet]
        } elseif {[string match ICG* $master_name]} {
            return ""
        } else {
            return $net
        }
    }
}

set leaves_by_root {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![is_buffer $driver] || [llength [register_pins $net]] == 0} {
        continue
    }
    set root [root_net_of $net]
    if {$root ne ""} {
        dict lappend leaves_by_root [$root getName] $driver
    }
}

proc add_clock_buffer {name input x y} {
    global block db cts_macro_buffer
    set buffer [odb::dbInst_create $block [$db findMaster $cts_macro_buffer] $name]
    set net [odb::dbNet_create $block clknet_[string range $name 7 end]]
    $net setSigType CLOCK
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    return $net
}

set macro_index 0
foreach entry $macro_clocks {
    lassign $entry iterm root_name
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {![dict exists $leaves_by_root $root_name]} {
        error "cts: no register leaf under $root_name for [plain [[$iterm getInst] getName]]"
    }
    set best ""
    set best_distance 0
    foreach driver [dict get $leaves_by_root $root_name] {
        lassign [$driver getAvgXY] found x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    set parent [[[$best getInst] findITerm A] getNet]
    lassign [$best getAvgXY] found leaf_x leaf_y
    if {$best_distance > $cts_macro_reach * [$block getDbUnitsPerMicron]} {
        set parent [add_clock_buffer clkbuf_macro_${macro_index}_near $parent $leaf_x $leaf_y]
        set leaf_x $pin_x
        set leaf_y $pin_y
    }
    $iterm connect [add_clock_buffer clkbuf_macro_$macro_index $parent \
        [expr {($pin_x + $leaf_x) / 2}] [expr {($pin_y + $leaf_y) / 2}]]
    puts [format "cts: %s/%s on its own buffer, fed from %s, %.1f um from the leaf" [plain [[$iterm getInst] getName]] \
        [[$iterm getMTerm] getName] [plain [$parent getName]] [expr {$best_distance / 1000.0}]]
    incr macro_index
}
global_connect
repair_clock_nets

# DOMAIN BALANCE
if {[file exists flow/clock_balance.tcl]} {
    source flow/clock_balance.tcl
}

# LEGALIZATION
set switch_insts {}
foreach inst [$block getInsts] {
    if {[string match $clock_switch_pattern [$inst getName]]} {
        lappend switch_insts $inst
        $inst setPlacementStatus PLACED
    }
}
detailed_placement
foreach inst $switch_insts {
    $inst setPlacementStatus FIRM
}

# CONSTRAINTS WITH THE TREE
# The port budgets now count from the registers' mean clock arrival, so the SDC is read again.
set ::clock_tree_built 1
read_constraints $::env(SDC_FAST)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

utl::teeFileBegin $report_dir/5_2_cts_tree.txt
foreach scene {ss ff} {
    report_clock_latency -clocks {core_fast mem_clk ring_clk} -scenes $scene -digits 1
    report_clock_skew -setup -scenes $scene -digits 1
}
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
utl::teeFileEnd

write_db $build_dir/5_2_cts_tree.odb

# REPAIR
set start [clock seconds]
repair_design -max_wire_length $repair_max_wire_length
puts "cts: repair_design [expr {[clock seconds] - $start}] s"
if {$setup_repair_passes > 0} {
    set start [clock seconds]
    repair_timing -setup -setup_margin $setup_margin -skip_last_gasp \
        -repair_tns $setup_repair_tns_percent -max_passes $setup_repair_passes
    puts "cts: setup repair [expr {[clock seconds] - $start}] s"
}
if {$hold_repair} {
    set start [clock seconds]
    repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
    puts "cts: hold repair [expr {[clock seconds] - $start}] s"
}

foreach inst $switch_insts {
    $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $switch_insts {
    $inst setPlacementStatus FIRM
}
check_placement -verbose
global_connect

utl::teeFileBegin $report_dir/5_2_cts.txt
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -scenes ss -digits 1
report_checks -path_delay min -scenes ff -digits 1
report_check_types -violators -max_slew -max_capacitance -max_fanout
report_design_area
utl::teeFileEnd

write_db $build_dir/5_2_cts.odb
