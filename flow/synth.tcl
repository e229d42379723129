yosys -import
source flow/settings.tcl

set rtl_files $::env(RTL_FILES)
set walkers [expr {[info exists ::env(WALKERS)] ? $::env(WALKERS) : ""}]
file mkdir $report_dir

# LIBRARIES
set synth_libs [concat [cell_libs $synth_corner] $macro_libs]
foreach lib $synth_libs {
    read_liberty -lib $lib
}

set dont_use_args {}
foreach pattern $dont_use_cells {
    lappend dont_use_args -dont_use $pattern
}
set liberty_args {}
foreach lib $synth_libs {
    lappend liberty_args -liberty $lib
}

# ELABORATION
set slang_args [list --top $design_top --keep-hierarchy --ignore-assertions]
if {$walkers ne ""} {
    lappend slang_args -G WALKERS=$walkers
}
read_slang {*}$slang_args {*}$rtl_files
hierarchy -check -top $design_top

# Register arrays become flops before any memory pass, so that every word keeps its own name.
# Left as memories, opt_mem_widen joins words into one wider word, and the flops of word 1 are
# then named after word 0, which the RTL comparison of sign-off pairs with the wrong RTL bits.
yosys proc
memory_collect
memory_map
opt_clean

# Hand-placed kit cells (clock switch, clock gates, scan muxes) stay as written.
setattr -set keep 1 */t:*_ASAP7_75t_*
setattr -set keep 1 */t:fakeram* */t:fakeregfile*

# A whole module is written as all its members, so -modules keeps the part before the slash.
proc selected {args} {
    global build_dir
    set modules_only [expr {[lindex $args 0] eq "-modules"}]
    if {$modules_only} {
        set args [lrange $args 1 end]
    }
    set list_file $build_dir/selection.txt
    yosys select -write $list_file {*}$args
    set handle [open $list_file r]
    set names [split [string trim [read $handle]] "\n"]
    close $handle
    if {$modules_only} {
        set modules {}
        foreach name $names {
            lappend modules [lindex [split $name /] 0]
        }
        return [lsort -unique $modules]
    }
    return $names
}

# UNITS
# Every module instance under the top and under the core keeps its boundary
# until the per-unit count is taken; macro and clock-gate wrappers do not.
set core_module [lindex [selected -modules $design_top/c:u_core %M] 0]
set unit_modules {}
foreach parent [list $design_top $core_module] {
    if {$parent eq ""} {
        continue
    }
    foreach module [selected -modules $parent/c:* %M] {
        if {$module eq "" || $module eq $core_module} {
            continue
        }
        if {[regexp {^\\?dqp_(sram|regfile|clock_gate)} $module]} {
            continue
        }
        lappend unit_modules $module
    }
}
set unit_modules [lsort -unique $unit_modules]
foreach module $unit_modules {
    setattr -mod -set keep_hierarchy 1 $module
}
puts "units kept for counting: [llength $unit_modules]"

# GENERIC SYNTHESIS
synth -top $design_top -flatten -run :fine
synth -top $design_top -run fine:check -noabc -extra-map +/choices/kogge-stone.v
opt_clean -purge

# Flops take the name of the register they drive, so constraints and scan can find them.
splitnets
yosys rename -wire */t:*DFF*

# MAPPING
dfflibmap -liberty [lindex [cell_libs $synth_corner] 4] {*}$dont_use_args
opt
setundef -zero

set constraint_file $build_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell $abc_driver_cell"
puts $handle "set_load $abc_load_ff"
close $handle
abc {*}$liberty_args {*}$dont_use_args -constr $constraint_file -D $synth_period_ps
opt_clean -purge

hilomap -singleton -hicell $tie_high_cell H -locell $tie_low_cell L
opt_clean -purge

# PER-UNIT COUNT
set unit_stat_file $build_dir/synth_stat_units.txt
tee -q -o $unit_stat_file stat {*}$liberty_args

set handle [open $unit_stat_file r]
set module ""
set section ""
array set unit_cells {}
array set unit_area {}
array set unit_flops {}
array set unit_slvt {}
set top_units {}
while {[gets $handle line] >= 0} {
    if {[regexp {^=== (.+) ===} $line -> module]} {
        if {[llength $module] > 1} {
            break
        }
        set unit_cells($module) 0
        set unit_area($module) 0.0
        set unit_flops($module) 0
        set unit_slvt($module) 0
        continue
    }
    if {$module eq ""} {
        continue
    }
    if {[regexp {^\s+(\d+)\s+(\S+)\s+cells$} $line -> count area]} {
        set unit_cells($module) $count
        set unit_area($module) $area
    } elseif {[regexp {^\s+(\d+)\s+\S+\s+(\S+_ASAP7_75t_(\w+))$} $line -> count cell flavor]} {
        if {[regexp {^(DFF|SDF)} $cell]} {
            incr unit_flops($module) $count
        }
        if {$flavor eq "SL"} {
            incr unit_slvt($module) $count
        }
    } elseif {$module eq $design_top && [regexp {^\s+1\s+-\s+(\S+\$\S+)$} $line -> submodule]} {
        lappend top_units $submodule
    } elseif {[regexp {Chip area for module '\\?([^']+)': (\S+)} $line -> name area]} {
        set unit_area($module) $area
    }
}
close $handle

set handle [open $report_dir/synth_cells.txt w]
puts $handle [format "%-44s %-28s %8s %10s %7s %6s" instance module cells area_um2 flops slvt]
set total_cells 0
set total_slvt 0
foreach module [concat [lsort $top_units] [list $design_top]] {
    if {$module eq $design_top} {
        set instance "(top and core glue, macros)"
        set base $design_top
    } else {
        regexp {^([^$]+)\$[^.]+\.(.*)$} $module -> base instance
    }
    puts $handle [format "%-44s %-28s %8d %10.1f %7d %6d" $instance $base \
        [expr {$unit_cells($module) - ($module eq $design_top ? [llength $top_units] : 0)}] \
        $unit_area($module) $unit_flops($module) $unit_slvt($module)]
    incr total_cells $unit_cells($module)
    incr total_slvt $unit_slvt($module)
}
incr total_cells -[llength $top_units]
puts $handle [format "%-44s %-28s %8d" total "" $total_cells]
puts $handle [format "SLVT share %.1f%%" [expr {100.0 * $total_slvt / max(1, $total_cells)}]]
close $handle

# FLAT NETLIST
foreach module $unit_modules {
    setattr -mod -unset keep_hierarchy $module
}
flatten
hierarchy -top $design_top
opt_clean -purge

# Register names follow the usual NAME_reg[BIT] form.
set flops [selected $design_top/t:*DFF*]
yosys cd $design_top
foreach path $flops {
    set cell [string range $path [string length $design_top/] end]
    if {[regexp {^(.*?)(\[\d+\])?\$_[A-Z0-9_]+_$} $cell -> register bit]} {
        yosys rename $cell ${register}_reg$bit
    }
}
yosys cd ..

insbuf -buf {*}$buffer_cell A Y
check -assert -mapped
tee -o $report_dir/synth_check.txt check
tee -o $report_dir/synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
