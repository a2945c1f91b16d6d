# core clock
create_clock -name core_clk -period 714 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# APB clock
create_clock -name apb_clk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 21 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

# functional mode holds the scan enable and test mode low, so the clock multiplexers pass clk and
# pclk and every register takes its functional input
set_case_analysis 0 [get_ports {test_mode scan_en}]

# boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_clk]

# sinogram stream
set sino_inputs [get_ports {s_sino_tdata* s_sino_tvalid s_sino_tlast s_sino_tdest*}]
set_input_delay {*}$core_outside -max 285 $sino_inputs
set_input_delay {*}$core_outside -min 0 $sino_inputs
set_output_delay {*}$core_outside -max 285 [get_ports s_sino_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_sino_tready]

# partial sums in
set vox_inputs [get_ports {s_vox_tdata* s_vox_tvalid s_vox_tlast}]
set_input_delay {*}$core_outside -max 357 $vox_inputs
set_input_delay {*}$core_outside -min 0 $vox_inputs
set_output_delay {*}$core_outside -max 357 [get_ports s_vox_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_vox_tready]

# results out
set result_outputs [get_ports {m_vox_tdata* m_vox_tvalid m_vox_tlast}]
set_output_delay {*}$core_outside -max 357 $result_outputs
set_output_delay {*}$core_outside -min 0 $result_outputs
set_input_delay {*}$core_outside -max 357 [get_ports m_vox_tready]
set_input_delay {*}$core_outside -min 0 [get_ports m_vox_tready]

# pass-through
set pass_inputs [get_ports {pt_in_data* pt_in_valid}]
set pass_outputs [get_ports {pt_out_data* pt_out_valid}]
set_input_delay {*}$core_outside -max 320 $pass_inputs
set_input_delay {*}$core_outside -min 0 $pass_inputs
set_output_delay {*}$core_outside -max 320 $pass_outputs
set_output_delay {*}$core_outside -min 0 $pass_outputs

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# core and APB crossings
# the shadow set, the commit handshake, the core reset indication and the status bits cross through
# two-stage synchronizers or are held under the handshake, so no hold check applies; the bound of
# one core period keeps each crossing wire inside the west ring
set_max_delay 714 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay 714 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

# resets
# rst_n and presetn are asynchronous at the pins and reach only the first stages of their own
# synchronizers in the west ring, so they are bounded to one core period and have no hold check
# an unclocked port has no arrival, so each is given one at its own clock's edge for the bound
set_input_delay 0 -clock [get_clocks core_clk] [get_ports rst_n]
set_input_delay 0 -clock [get_clocks apb_clk] [get_ports presetn]
set_max_delay 714 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# scan ports
# the chains carry nothing at speed, and their ends lie wherever stitching by location puts them,
# so a fifth of the cycle goes outside
set_input_delay {*}$core_outside -max 143 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 143 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# with scan_en held low no register takes its scan input, as equivalence with scan_en at 0 shows,
# so the scan inputs start no functional path; they cross the die to the engines' chains and are
# timed for setup in shift mode
set_false_path -setup -from [get_ports scan_in*]

# scan steps
# with scan_en held low every register takes its functional input, as equivalence of the netlists
# with scan_en at 0 shows, so no scan input is sampled at speed; the steps of the chains within the
# core clock are timed for setup in shift mode, and keep their hold check here because both modes
# share the tree. Steps between the core and APB trees keep the crossings' bound
set core_registers {}
foreach register [all_registers -cells] {
  set name [get_full_name $register]
  if {![string match u_west_apb.* $name] && ![string match u_west_reset_apb.* $name]} {
    lappend core_registers $register
  }
}
set_false_path -setup -from [get_clocks core_clk] -to [get_pins -of_objects $core_registers -filter "name == SI"]
