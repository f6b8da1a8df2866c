# SRAM derates

# Derate the SRAMs by 10%, because their only timing view is typical.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]
