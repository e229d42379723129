source flow/settings.tcl
source flow/backend_settings.tcl
set open_database $build_dir/5_1_scan.odb
source flow/open.tcl
read_constraints $::env(SDC_FAST)
set_dont_use $place_dont_use_cells

set db [ord::get_db]
set block [ord::get_db_block]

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
# A gate that drives more registers than a leaf takes is cloned, one clone for each group of
# nearby registers, so that every gate is the last level of the tree and gating adds no level.
# The clones share the gate's enable and test enable.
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

# Halves a group of pins across its longer side until each part fits a leaf.
proc split_pins {pins limit} {
    if {[llength $pins] <= $limit} {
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
    set axis [expr {($x_max - $x_min) >= ($y_max - $y_min) ? 1 : 2}]
    set sorted {}
    foreach point [lsort -real -index $axis $points] {
        lappend sorted [lindex $point 0]
    }
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_pins [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [split_pins [lrange $sorted $half end] $limit]]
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
    set groups [split_pins [register_pins $gated] $cts_gate_leaf_limit]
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
puts "cts: $clones gate clones for leaves of at most $cts_gate_leaf_limit registers"

# TREES
# The gates drive their registers themselves, so only the root nets are handed to the tree
# builder. None of them gets a non-default rule, because global routing cannot settle with
# hundreds of them.
set tree_nets {}
dict for {domain root_name} $domain_roots {
    lappend tree_nets [[[[$block findInst $root_name] findITerm Y] getNet] getName]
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

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc is_buffer {iterm} {
    return [string match BUF* [[[$iterm getInst] getMaster] getName]]
}

# MACRO CLOCK PINS
# Each macro pin gets a buffer of its own, fed from the net that feeds the nearest register leaf
# of its domain and placed halfway to that leaf. A pin far from every leaf gets a second buffer
# at the leaf, so that the long wire does not load the leaves' net. A register leaf has no gate
# above it.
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
repair_design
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
