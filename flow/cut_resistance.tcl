# CUT RESISTANCE
set rc_file [open $platform_dir/setRC.tcl]
set rc_lines [split [read $rc_file] \n]
close $rc_file

set cut_count 0
foreach line $rc_lines {
    if {[regexp {^\s*set_layer_rc -via (\S+) -resistance (\S+)} $line -> cut kilohms]} {
        set layer [[ord::get_db_tech] findLayer $cut]
        if {$layer eq "NULL" || $layer eq ""} {
            error "cut_resistance: $cut from setRC.tcl is not a layer of the technology"
        }
        $layer setResistance [expr {$kilohms * 1000.0}]
        incr cut_count
    }
}
if {$cut_count != 8} {
    error "cut_resistance: expected 8 cut values (V1 to V8) in setRC.tcl, found $cut_count"
}
puts "cut_resistance: $cut_count cut layers set from setRC.tcl"
