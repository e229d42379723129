# The global router keeps clock nets on M4 and M5, where run 14's trunk lost about 80 ps to wire
# resistance. The trunk and H-tree nets (those on the trunk's rule) get new route guides instead:
# an M6 bar at the driver's row across all pins, an M7 column from the bar to each load in another
# row, and a via stack at every pin. Each guide is a gcell wider on both sides than the wire.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set grid [$block getGCellGrid]
set columns [$grid getGridX]
set rows [$grid getGridY]
set stack_layers {M1 M2 M3 M4 M5 M6 M7}

proc grid_index {lines value} {
    set index 0
    for {set line 0} {$line < [llength $lines] && [lindex $lines $line] <= $value} {incr line} {
        set index $line
    }
    return $index
}

proc grid_box {column_low column_high row_low row_high} {
    global columns rows block
    set die [$block getDieArea]
    set column_low [expr {max(0, $column_low - 1)}]
    set row_low [expr {max(0, $row_low - 1)}]
    set column_high [expr {min([llength $columns] - 1, $column_high + 1)}]
    set row_high [expr {min([llength $rows] - 1, $row_high + 1)}]
    set x_high [expr {$column_high + 1 < [llength $columns] ? [lindex $columns [expr {$column_high + 1}]] : [$die xMax]}]
    set y_high [expr {$row_high + 1 < [llength $rows] ? [lindex $rows [expr {$row_high + 1}]] : [$die yMax]}]
    return [odb::new_Rect [lindex $columns $column_low] [lindex $rows $row_low] $x_high $y_high]
}

proc add_guide {net layer via box {term 0}} {
    global tech
    set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] $box 0]
    if {$term} {
        $guide setIsConnectedToTerm 1
    }
}

# A via stack from M1 up to the top layer, the top box planar.
proc add_stack {net column row top} {
    global stack_layers
    set box [grid_box $column $column $row $row]
    set top_index [lsearch $stack_layers $top]
    for {set index 0} {$index < $top_index} {incr index} {
        add_guide $net [lindex $stack_layers $index] [lindex $stack_layers [expr {$index + 1}]] $box \
            [expr {$index == 0}]
    }
}

set guided 0
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$rule getName] ne "clock_trunk_rule"} {
        continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        set point [list [grid_index $columns $x] [grid_index $rows $y]]
        if {[$iterm isOutputSignal]} {
            set driver $point
        } else {
            lappend loads $point
        }
    }
    if {$driver eq "" || [llength $loads] == 0} {
        error "clock_guides: [$net getName] lacks a driver or a load"
    }
    $net clearGuides
    lassign $driver driver_column driver_row
    set column_low $driver_column
    set column_high $driver_column
    foreach load $loads {
        set column_low [expr {min($column_low, [lindex $load 0])}]
        set column_high [expr {max($column_high, [lindex $load 0])}]
    }
    add_stack $net $driver_column $driver_row M6
    add_guide $net M6 M6 [grid_box $column_low $column_high $driver_row $driver_row]
    foreach load $loads {
        lassign $load column row
        if {$row == $driver_row} {
            add_stack $net $column $row M6
            continue
        }
        add_stack $net $column $row M7
        add_guide $net M6 M7 [grid_box $column $column $driver_row $driver_row]
        add_guide $net M7 M7 [grid_box $column $column [expr {min($row, $driver_row)}] [expr {max($row, $driver_row)}]]
    }
    incr guided
}
puts "clock_guides: $guided trunk and H-tree nets guided on M6 and M7"
if {$guided == 0} {
    error "clock_guides: no net on clock_trunk_rule"
}
