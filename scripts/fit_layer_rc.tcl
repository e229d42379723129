source flow/settings.tcl
source flow/backend_settings.tcl

foreach name {FIT_DATABASE FIT_DATA} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "fit_layer_rc: $name is not set"
    }
}
set open_database $::env(FIT_DATABASE)
set data_dir $::env(FIT_DATA)
if {![file exists $open_database]} {
    error "fit_layer_rc: $open_database does not exist"
}
set ::env(OPEN_CORNERS) ss
source flow/open.tcl
file mkdir $data_dir
set block [ord::get_db_block]

# NETS
# A net that reaches a clock pin of a cell is a clock net, whatever its signal type.
set nets_file [open $data_dir/nets.csv w]
puts $nets_file "net,pins,clock,wired,guided"
set count 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        continue
    }
    set clock [expr {[$net getSigType] eq "CLOCK"}]
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            set clock 1
        }
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    set wired [expr {[$net getWire] ne "NULL"}]
    set guided [expr {[llength [$net getGuides]] > 0}]
    puts $nets_file "[$net getName],$pins,$clock,$wired,$guided"
    incr count
}
close $nets_file
puts "fit_layer_rc: $count signal and clock nets"

# ROUTED AND GUIDE LENGTHS
# The router takes its routes from the guides in the database when the estimate first asks for
# them. The report needs -verbose for the lengths by layer, and prints every net then as well.
estimate_parasitics -global_routing
utl::redirectFileBegin /dev/null
report_wire_length -net [get_nets -hierarchical *] -global_route -detailed_route -verbose \
    -file $data_dir/wire_length.csv
utl::redirectFileEnd

# ESTIMATOR LENGTHS
# With 1 on one layer and a tiny value elsewhere, the estimate's total capacitance of a net in fF
# is its length in um on that layer as the estimate takes it. With 1 kohm per via and tiny
# layers, its total resistance is its via count.
set metal_layers {M1 M2 M3 M4 M5 M6 M7}
set via_layers {V1 V2 V3 V4 V5 V6 V7}
set tiny 1e-10
proc clear_rc {} {
    global metal_layers via_layers tiny
    foreach layer $metal_layers {
        set_layer_rc -layer $layer -resistance $tiny -capacitance $tiny
    }
    foreach via $via_layers {
        set_layer_rc -via $via -resistance $tiny
    }
}

foreach layer $metal_layers {
    clear_rc
    set_layer_rc -layer $layer -resistance 1 -capacitance 1
    estimate_parasitics -global_routing -spef_file $data_dir/unit_$layer.spef
}
clear_rc
foreach via $via_layers {
    set_layer_rc -via $via -resistance 1
}
estimate_parasitics -global_routing -spef_file $data_dir/unit_via.spef

# Steiner lengths of the placement estimate, clock and signal nets apart
set_wire_rc -signal -resistance 1 -capacitance 1
set_wire_rc -clock -resistance 1 -capacitance 1
estimate_parasitics -placement -spef_file $data_dir/unit_placement.spef

# ESTIMATES WITH THE FLOW'S VALUES
source $platform_dir/setRC.tcl
estimate_parasitics -global_routing -spef_file $data_dir/estimate_flow.spef
if {[info exists ::env(FIT_RC)] && $::env(FIT_RC) ne ""} {
    source $::env(FIT_RC)
    estimate_parasitics -global_routing -spef_file $data_dir/estimate_fit.spef
}
puts "fit_layer_rc: data in $data_dir"
