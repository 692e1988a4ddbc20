# ============================================================================
# top_sram.sdc : variation on the SRAM macros
# ============================================================================

# The SRAM views exist at the typical corner alone, so their delays take 10%
# of variation on either side in place of the cells' 5%.
set sram_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]

set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late  -cell_delay 1.10 $sram_cells
