# Usage: UNIT_MAP_DATABASE=DB UNIT_MAP_OUTPUT=FILE openroad -no_init -exit scripts/unit_map.tcl
# Writes the die size and, for each instance, its name, the centre of its box in um and 1 for a
# macro or 0 for a cell, one instance a line, for scripts/unit_map.py.
foreach name {UNIT_MAP_DATABASE UNIT_MAP_OUTPUT} {
    if {![info exists ::env($name)]} {
        error "unit_map: $name is not set"
    }
}
if {![file exists $::env(UNIT_MAP_DATABASE)]} {
    error "unit_map: $::env(UNIT_MAP_DATABASE) does not exist"
}
read_db $::env(UNIT_MAP_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set out [open $::env(UNIT_MAP_OUTPUT) w]
puts $out [format "die %.3f %.3f" [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
set count 0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    puts $out [format "%s %.3f %.3f %.3f %.3f %d" [string map {\\ {}} [$inst getName]] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}] [[$inst getMaster] isBlock]]
    incr count
}
close $out
if {$count == 0} {
    error "unit_map: no instance in $::env(UNIT_MAP_DATABASE)"
}
puts "unit_map: $count instances written to $::env(UNIT_MAP_OUTPUT)"
