# scan clock on the engine clock port
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# shift mode holds the scan enable and test mode high, so every register takes its scan input and
# every clock gate is open
set_case_analysis 1 [get_ports {test_mode scan_en}]

# boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAM has a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x32]

source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]

# port budgets
# the chains and every other port register shift on scan_clk, whose period leaves ample room, so
# all ports get a fifth of it outside
set shift_inputs [get_ports {rst load_* cfg_* pop scan_in*}]
set shift_outputs [get_ports {out_data* push took_set half_freed scan_out*}]
set_input_delay {*}$scan_outside -max 2000 $shift_inputs
set_input_delay {*}$scan_outside -min 0 $shift_inputs
set_output_delay {*}$scan_outside -max 2000 $shift_outputs
set_output_delay {*}$scan_outside -min 0 $shift_outputs
