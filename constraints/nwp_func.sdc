# Monarda-NWP functional mode, in ps and fF

# core clock, 1.05 GHz
create_clock -name clk -period 952 [get_ports clk]

# register ring, 100 MHz, asynchronous to the core
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so their delays carry a wider derate and their setup and hold
# checks grow by the same share.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells
set_timing_derate -early -cell_check 1.10 $sram_cells
set_timing_derate -late -cell_check 1.10 $sram_cells

# Scan shift is off in this mode: the scan flops take their functional data and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

