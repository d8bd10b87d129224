# ----------------------------------------------------------------------------
# derates.tcl
# On-chip variation derates
# ----------------------------------------------------------------------------

# Cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Typical-only macros
# Both SRAM views exist only at the typical corner, so their delays carry
# 10% in place of the 5% on cells that have slow and fast views.
set typical_macros [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28}]
set_timing_derate -early 0.90 -cell_delay $typical_macros
set_timing_derate -late  1.10 -cell_delay $typical_macros
