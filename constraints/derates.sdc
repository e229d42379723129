# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# TYPICAL-ONLY MACROS
# The SRAM and register file models exist only at the typical corner, so their delays take 10% each way.
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x32 */fakeregfile_64x64}]
set_timing_derate -cell_delay -early 0.90 $typical_only
set_timing_derate -cell_delay -late 1.10 $typical_only
