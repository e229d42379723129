source flow/settings.tcl
set open_database $::env(CHECK_DATABASE)
source flow/open.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set failures 0

proc result {item passed detail} {
    global failures
    puts [format "ci-flow: %-10s %s  %s" $item [expr {$passed ? "PASS" : "FAIL"}] $detail]
    if {!$passed} {
        incr failures
    }
}

# MACROS
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set bad {}
foreach inst $macros {
    set box [$inst getBBox]
    if {![$inst isFixed] || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend bad "[$inst getName] unfixed or outside the die"
    }
    foreach other $macros {
        if {$other eq $inst || [string compare [$other getName] [$inst getName]] < 0} {
            continue
        }
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
            [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            lappend bad "[$inst getName] overlaps [$other getName]"
        }
    }
}
set placement_clean [expr {![catch {check_placement -verbose} message]}]
if {!$placement_clean} {
    lappend bad "check_placement: $message"
}
result macros [expr {[llength $bad] == 0}] "[llength $macros] macros, [join $bad {; }]"

# SUPPLY
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
        }
    }
}
set grid_errors {}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend grid_errors "$net: $message"
    }
}
result supply [expr {$unconnected == 0 && [llength $grid_errors] == 0}] \
    "$unconnected unconnected supply pins [join $grid_errors {; }]"

if {$failures > 0} {
    error "ci-flow: $failures checks failed"
}
