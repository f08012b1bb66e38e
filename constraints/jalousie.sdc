# Jalousie timing constraints for the func and shift modes and for the flow

source /opt/signoff/sdc.tcl

# Mode selection
if {[info exists ::SIGNOFF_MODE]} {
  set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(SDC_MODE)]} {
  set sdc_mode $::env(SDC_MODE)
} else {
  error "jalousie.sdc: set SIGNOFF_MODE or SDC_MODE to func, shift or flow"
}

# Clocks
# The flow times the functional clock with scan_en left free, so that place
# and route also see the shift paths and repair their hold.
switch -- $sdc_mode {
  func {
    set clock_name clk_core
    create_clock -name clk_core -period 7.27 [get_ports clk]
    # Functional mode: scan shift is off.
    set_case_analysis 0 [get_ports scan_en]
  }
  shift {
    set clock_name scan_clk
    create_clock -name scan_clk -period 40.0 [get_ports clk]
    # Shift mode: every scan flop takes its scan input.
    set_case_analysis 1 [get_ports scan_en]
  }
  flow {
    set clock_name clk_core
    create_clock -name clk_core -period 7.27 [get_ports clk]
  }
  default {
    error "jalousie.sdc: unknown mode $sdc_mode"
  }
}
set_clock_uncertainty -setup 0.22 [get_clocks $clock_name]
set_clock_uncertainty -hold 0.05 [get_clocks $clock_name]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Design rules
set_max_fanout 8 [current_design]

# Port electrical environment
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets, counted from the registers' mean clock arrival
set outside [at_mean_arrival $clock_name]

# Input stream
set stream_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tuser*}]
set_input_delay {*}$outside -max 2.9 $stream_inputs
set_input_delay {*}$outside -min 0.0 $stream_inputs
set_output_delay {*}$outside -max 3.6 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0.0 [get_ports s_axis_tready]

# Output stream
set stream_outputs [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tuser*}]
set_output_delay {*}$outside -max 2.9 $stream_outputs
set_output_delay {*}$outside -min 0.0 $stream_outputs
set_input_delay {*}$outside -max 3.6 [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0.0 [get_ports m_axis_tready]

# Reset and test
set test_inputs [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$outside -max 3.6 $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set_output_delay {*}$outside -max 3.6 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# Scan enable in the flow
# scan_en changes only while the tester shifts at 40 ns, and stays 0 in
# functional operation. The flow times it against clk_core, so its paths get
# five clk_core cycles (36.35 ns, under one shift period) for setup, and keep
# their hold check at the launch edge.
if {$sdc_mode eq "flow"} {
  set_multicycle_path -setup 5 -from [get_ports scan_en]
  set_multicycle_path -hold 4 -from [get_ports scan_en]
}
