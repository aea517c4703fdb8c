# MODE
# func.sdc and derived.sdc name their mode and source this file. The flow reads it alone, with
# both mux inputs live.
if {![info exists ::sdc_mode]} { set ::sdc_mode merged }
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# PERIODS
# The flow reads a copy of this file and always passes INGRESS_PERIOD_PS. Sign-off and the ECO
# tool read it in place and take the block's period from periods.tcl.
if {[info exists ::env(INGRESS_PERIOD_PS)] && $::env(INGRESS_PERIOD_PS) ne ""} {
  set ingress_period $::env(INGRESS_PERIOD_PS)
} else {
  source [file join [file dirname [info script]] periods.tcl]
  set ingress_period [dict get $ingress_periods [current_design]]
}
# Egress 1.1 times slower, on a 50 ps grid so that the two clocks have a common period
set egress_period [expr {50 * round(1.1 * $ingress_period / 50)}]
set rb_period 2000
# Each clock's period by name. A generated clock's period is not computed until the timer next
# updates, so get_property reads 0 for egr_div while this file is read; every figure that depends
# on a period takes it from here instead.
set ::pktbuf_clock_periods [dict create ing_clk $ingress_period egr_clk $egress_period \
  egr_div [expr {2 * $ingress_period}] rb_clk $rb_period]
proc clock_period {clock} {
  return [dict get $::pktbuf_clock_periods [get_name $clock]]
}

# INGRESS CLOCK
create_clock -name ing_clk -period $ingress_period [get_ports ing_clk]

# EGRESS CLOCK
if {$::sdc_mode ne "derived"} {
  create_clock -name egr_clk -period $egress_period [get_ports egr_clk]
}

# The divided clock is defined on the buffer after the divider flop, because one on the flop's
# own output crashes the tree builder. In the flow it joins once the tree is built, because two
# clocks on the mux stop the tree builder (CTS-0114).
if {$::sdc_mode eq "derived" || ($::sdc_mode eq "merged" && $tree_built)} {
  create_generated_clock -name egr_div -source [get_ports ing_clk] -divide_by 2 \
    [get_pins *u_clkdiv_buf/Y]
}

# Only one mux input drives the egress tree at a time
if {$::sdc_mode eq "merged" && $tree_built} {
  set_clock_groups -physically_exclusive -group egr_clk -group egr_div
}

# The egress ports and flops see the pin clock, the divided one, or in the flow either
set egress_clocks [dict get {func egr_clk derived egr_div merged {egr_clk egr_div}} $::sdc_mode]
set egress_clocks [get_clocks -quiet $egress_clocks]

# REGISTER BUS CLOCK
create_clock -name rb_clk -period $rb_period [get_ports rb_clk]

# MODE SELECT
# clk_sel is static and picks the egress clock at u_egr_clkmux
if {$::sdc_mode eq "func"} {
  set_case_analysis 0 [get_ports clk_sel] ;# egress clock from its pin
} elseif {$::sdc_mode eq "derived"} {
  set_case_analysis 1 [get_ports clk_sel] ;# egress clock from the divider
  set_case_analysis 0 [get_ports egr_clk] ;# the pin clock is unused in this mode
}

# UNCERTAINTY
foreach clock [all_clocks] {
  set_clock_uncertainty -setup [expr {0.05 * [clock_period $clock]}] $clock
  set_clock_uncertainty -hold 10 $clock
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, so they get twice the cells' derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_*]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
# Budgets count from the registers' mean clock arrival, which exists once the tree is built.
# signoff loads its helpers before the SDC. Every other reader names them in SIGNOFF_SDC_TCL,
# which the Makefile sets from the installed signoff.
if {[info commands at_mean_arrival] eq ""} {
  if {![info exists ::env(SIGNOFF_SDC_TCL)] || ![file readable $::env(SIGNOFF_SDC_TCL)]} {
    error "flow.sdc: at_mean_arrival is undefined and SIGNOFF_SDC_TCL does not name signoff's sdc.tcl"
  }
  source $::env(SIGNOFF_SDC_TCL)
}

set ingress_in [get_ports {ing_valid ing_sop ing_eop ing_data[*] ing_bytes[*]}]
set ingress_out [get_ports {ing_ready egr_phase}] ;# egr_phase marks the divided clock's edges for a receiver on ing_clk
set outside [at_mean_arrival ing_clk]
set_input_delay {*}$outside -max [expr {0.3 * $ingress_period}] $ingress_in
set_input_delay {*}$outside -min 20 $ingress_in
set_output_delay {*}$outside -max [expr {0.3 * $ingress_period}] $ingress_out
set_output_delay {*}$outside -min 0 $ingress_out

set egress_in [get_ports egr_ready]
set egress_out [get_ports {egr_valid egr_sop egr_eop egr_data[*] egr_bytes[*]}]
set add ""
foreach clock $egress_clocks {
  set outside [at_mean_arrival $clock]
  set budget [expr {0.3 * [clock_period $clock]}]
  set_input_delay {*}$outside -max $budget {*}$add $egress_in
  set_input_delay {*}$outside -min 20 -add_delay $egress_in
  set_output_delay {*}$outside -max $budget {*}$add $egress_out
  set_output_delay {*}$outside -min 0 -add_delay $egress_out
  set add -add_delay
}

set bus_in [get_ports {rb_req rb_we rb_addr[*] rb_wdata[*]}]
set bus_out [get_ports {rb_ack rb_rdata[*]}]
set outside [at_mean_arrival rb_clk]
set_input_delay {*}$outside -max [expr {0.3 * $rb_period}] $bus_in
set_input_delay {*}$outside -min 20 $bus_in
set_output_delay {*}$outside -max [expr {0.3 * $rb_period}] $bus_out
set_output_delay {*}$outside -min 0 $bus_out

# RESETS
# Each reset pin is asserted asynchronously and reaches only reset synchronizers, some of them in the
# ingress domain, so it is bounded by the ingress period and has no removal check
set reset_pins [get_ports {ing_rst_n egr_rst_n rb_rst_n}]
set_input_delay 0 -clock ing_clk $reset_pins
set_max_delay -ignore_clock_latency $ingress_period -from $reset_pins
set_false_path -hold -from $reset_pins ;# no hold check under the bound above

# CROSSINGS
# Bounds follow the block specification's table of crossings. Each is one period of the clock
# named there, so the bits of a Gray pointer stay within one source period of each other and held
# words settle well before the synchronized handshake or pointer uses them.
foreach clock $egress_clocks {
  set egress_bound [clock_period $clock]

  # FIFO words into the egress flops, qualified by the synchronized write pointer
  set_max_delay -ignore_clock_latency $egress_bound -from [get_clocks ing_clk] -to $clock
  set_false_path -hold -from [get_clocks ing_clk] -to $clock ;# no hold check under the bound above

  # Gray read pointer into u_fifo.u_rptr_sync
  set_max_delay -ignore_clock_latency $egress_bound -from $clock -to [get_clocks ing_clk]
  set_false_path -hold -from $clock -to [get_clocks ing_clk] ;# no hold check under the bound above
}

# Gray write pointer into u_fifo.u_wptr_sync, one ingress period
set_max_delay -ignore_clock_latency $ingress_period -from [get_clocks ing_clk] \
  -to [get_pins {u_fifo.u_wptr_sync.sync_meta*/D}]

# Register bus to ingress: request into u_regs.u_req_sync, and the command words it qualifies
set_max_delay -ignore_clock_latency $ingress_period -from [get_clocks rb_clk] -to [get_clocks ing_clk]
set_false_path -hold -from [get_clocks rb_clk] -to [get_clocks ing_clk] ;# no hold check under the bound above

# Ingress to register bus: acknowledge into u_rbif.u_ack_sync, and the read word it qualifies
set_max_delay -ignore_clock_latency $rb_period -from [get_clocks ing_clk] -to [get_clocks rb_clk]
set_false_path -hold -from [get_clocks ing_clk] -to [get_clocks rb_clk] ;# no hold check under the bound above
