# Swap every second RVT or LVT cell for its SLVT twin, which puts about half the cells at SLVT
set database [ord::get_db]
set count 0
foreach instance [[ord::get_db_block] getInsts] {
    set name [[$instance getMaster] getName]
    if {![regexp {^(.+_ASAP7_75t_)(R|L)$} $name -> stem]} {
        continue
    }
    if {[incr count] % 2} {
        continue
    }
    set twin [$database findMaster ${stem}SL]
    if {$twin ne "NULL"} {
        $instance swapMaster $twin
    }
}
