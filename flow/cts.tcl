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
# registers. Their clock pins are taken off here and hung on the nearest register leaf below.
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

# TREES
# The platform's clock wire estimate is for M2. The trees are routed on M4 to M7, and M5 is taken
# as their typical layer.
set_wire_rc -clock -layer $cts_clock_wire_layer
clock_tree_synthesis \
    -root_buf $cts_root_buffer \
    -buf_list $cts_buffers \
    -sink_clustering_enable \
    -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -balance_levels \
    -repair_clock_nets

# A leaf net drives register clock pins and is driven by a tree buffer.
proc leaf_nets {} {
    global block
    set leaves {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver ""
        set registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match *DF* [[[$iterm getInst] getMaster] getName]]} {
                incr registers
            }
        }
        if {$driver ne "" && $registers > 0 && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
            lappend leaves [list $net $driver]
        }
    }
    return $leaves
}

# The root net of a leaf, found by walking up through tree buffers. A leaf behind a clock gate has
# none, since a macro must not be gated with it.
proc root_net_of {net} {
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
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
foreach leaf [leaf_nets] {
    set root [root_net_of [lindex $leaf 0]]
    if {$root ne ""} {
        dict lappend leaves_by_root [$root getName] $leaf
    }
}

foreach entry $macro_clocks {
    lassign $entry iterm root_name
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {![dict exists $leaves_by_root $root_name]} {
        error "cts: no register leaf under $root_name for [plain [[$iterm getInst] getName]]"
    }
    set best ""
    set best_distance 0
    foreach leaf [dict get $leaves_by_root $root_name] {
        lassign [[lindex $leaf 1] getAvgXY] found x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best [lindex $leaf 0]
            set best_distance $distance
        }
    }
    $iterm connect $best
    puts [format "cts: %s/%s on %s, %.1f um from its driver" [plain [[$iterm getInst] getName]] \
        [[$iterm getMTerm] getName] [plain [$best getName]] [expr {$best_distance / 1000.0}]]
}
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
repair_design
if {$setup_repair_passes > 0} {
    repair_timing -setup -setup_margin $setup_margin -skip_last_gasp \
        -repair_tns $setup_repair_tns_percent -max_passes $setup_repair_passes
}
if {$hold_repair} {
    repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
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
