# Times in ps, capacitance in fF
if {[info commands at_mean_arrival] eq ""} {
  if {![info exists ::env(SIGNOFF_SDC_TCL)] || ![file readable $::env(SIGNOFF_SDC_TCL)]} {
    error "constraint.sdc: at_mean_arrival is undefined and SIGNOFF_SDC_TCL does not name signoff's sdc.tcl"
  }
  source $::env(SIGNOFF_SDC_TCL)
}

# CLOCK
set period 950
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 10 [get_clocks clk]
set_clock_uncertainty -hold 5 [get_clocks clk]

# PORTS
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max [expr {0.25 * $period}] $inputs
set_input_delay {*}$outside -min 5 $inputs
set_output_delay {*}$outside -max [expr {0.25 * $period}] $outputs
set_output_delay {*}$outside -min 0 $outputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $inputs
set_load 2 $outputs

# LIMITS
set_max_transition 80 [current_design]
set_max_fanout 16 [current_design]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
