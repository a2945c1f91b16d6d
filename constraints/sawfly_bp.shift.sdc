# scan clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 21 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# shift mode holds the scan enable and test mode high, so the clock multiplexers pass scan_clk to
# every register and every register takes its scan input
set_case_analysis 1 [get_ports {test_mode scan_en}]

# boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]

# port budgets
# every port register shifts on scan_clk, whose period leaves ample room, so all ports get a fifth of it
# outside
set shift_inputs [get_ports {scan_in* s_sino_tdata* s_sino_tvalid s_sino_tlast s_sino_tdest* s_vox_tdata* s_vox_tvalid s_vox_tlast m_vox_tready pt_in_* apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set shift_outputs [get_ports {scan_out* s_sino_tready s_vox_tready m_vox_tdata* m_vox_tvalid m_vox_tlast pt_out_* apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$scan_outside -max 2000 $shift_inputs
set_input_delay {*}$scan_outside -min 0 $shift_inputs
set_output_delay {*}$scan_outside -max 2000 $shift_outputs
set_output_delay {*}$scan_outside -min 0 $shift_outputs

# resets
# rst_n and presetn are asynchronous at the pins and reach only the first stages of their own
# synchronizers in the west ring, so they are bounded and have no hold check
# an unclocked port has no arrival, so each is given one at its own clock's edge for the bound
set_input_delay 0 -clock [get_clocks scan_clk] [get_ports rst_n]
set_input_delay 0 -clock [get_clocks scan_clk] [get_ports presetn]
set_max_delay 714 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# core and APB crossings
# scan_clk drives the APB and the core tree alike in shift mode, so the functional crossings between
# them become paths of one clock. With scan_en high every register takes its scan input, which the
# scan shift simulation confirms chain by chain, so the functional inputs at these crossings carry
# nothing and have no hold check. The chain steps from the core tree to the APB tree pass lockup
# latches into scan inputs and stay timed
set apb_registers {}
set core_registers {}
foreach register [all_registers -cells] {
  set name [get_full_name $register]
  if {[string match u_west_apb.* $name] || [string match u_west_reset_apb.* $name]} {
    lappend apb_registers $register
  } else {
    lappend core_registers $register
  }
}
set_false_path -hold -from $apb_registers -to [get_pins -of_objects $core_registers -filter "name == D"]
set_false_path -hold -from $core_registers -to [get_pins -of_objects $apb_registers -filter "name == D"]
