# core clock
create_clock -name core_clk -period 714 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# functional mode holds the scan enable and test mode low, so every register takes its functional
# input and the clock gates follow their enables
set_case_analysis 0 [get_ports {test_mode scan_en}]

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
set core_outside [at_mean_arrival core_clk]

# port budgets
# every engine port meets a flip-flop on both sides, so each port path is one channel wire between
# a top register and an engine port register. the longest is the load bus from its root in the north
# ring to the south row, about 300 um: 55 ps clock to output, 240 ps of repeated wire at SS and 25 ps
# of driver, 320 ps in all. the output word feeds the 32-bit channel adder after under 20 um, about
# 250 ps with setup. the outside therefore gets 430 ps each way, 60% of the cycle, and the engine keeps
# 263 ps after uncertainty for the buffer and setup between its pin and its port register.
set engine_inputs [get_ports {rst load_* cfg_* pop}]
set engine_outputs [get_ports {out_data* push took_set half_freed}]
set_input_delay {*}$core_outside -max 430 $engine_inputs
set_input_delay {*}$core_outside -min 0 $engine_inputs
set_output_delay {*}$core_outside -max 430 $engine_outputs
set_output_delay {*}$core_outside -min 0 $engine_outputs

# scan ports
# the chains carry nothing at speed, and their ends lie wherever stitching by location puts them,
# so a fifth of the cycle goes outside
set_input_delay {*}$core_outside -max 143 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 143 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# scan steps
# with scan_en held low every register takes its functional input, as equivalence of the netlists
# with scan_en at 0 shows, so no scan input is sampled at speed; the steps of the chains are timed for
# setup in shift mode, and keep their hold check here because both modes share the tree
set_false_path -setup -to [get_pins -hierarchical */SI]
