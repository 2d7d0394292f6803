set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros ship a typical view only, so their arcs take 10% either way and their
# setup and hold checks grow by 10% (55 ps from the library's 50 ps).
set sram_cells [get_lib_cells {*/fakeram7_256x256 */fakeram7_256x32}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells
set_timing_derate -cell_check -early 1.10 $sram_cells
set_timing_derate -cell_check -late 1.10 $sram_cells
