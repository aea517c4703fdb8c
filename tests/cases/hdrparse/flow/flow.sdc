# MODE
# full_rate.sdc and half_rate.sdc name their mode and source this file. The flow reads it alone,
# with both legs of the metadata clock mux live.
if {![info exists ::sdc_mode]} { set ::sdc_mode merged }
if {$::sdc_mode ni {full_rate half_rate merged}} {
  error "flow.sdc: unknown mode $::sdc_mode"
}
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# PERIODS
# The flow always passes LINE_PERIOD_PS. Sign-off and the ECO tool read this file in place and
# take the period from periods.tcl.
if {[info exists ::env(LINE_PERIOD_PS)] && $::env(LINE_PERIOD_PS) ne ""} {
  set line_period $::env(LINE_PERIOD_PS)
} else {
  source [file join [file dirname [info script]] periods.tcl]
}
set half_period [expr {2 * $line_period}]
set csr_period 2000
set meta_period [expr {$::sdc_mode eq "half_rate" ? $half_period : $line_period}]

# Generated clocks have no period until the timer next updates, so every figure below that
# depends on a period is taken from this table
set ::hdrparse_clock_periods [dict create line_clk $line_period csr_clk $csr_period \
  half_clk $half_period meta_clk $meta_period meta_half_clk $half_period]
proc clock_period {clock} {
  return [dict get $::hdrparse_clock_periods [get_name $clock]]
}

# LINE CLOCK
create_clock -name line_clk -period $line_period [get_ports line_clk]

# HALF-RATE AND METADATA CLOCKS
# Both are created on the cells that the block specification names for them, which the flow
# keeps as they are. In the flow they join once the tree is built, because two clocks on the
# mux output stop the tree builder (CTS-0114). Until then line_clk reaches the metadata flops
# through the mux.
set generated [expr {$::sdc_mode ne "merged" || $tree_built}]
set mux_output [get_pins u_core.u_meta_clkmux/Y]

# line_clk divided by two at the inverter after the divider flop. Its source is the line_clk port,
# not the divider's clock pin, because with that pin as source OpenSTA never finishes timing the
# propagated clocks.
if {$generated && $::sdc_mode ne "full_rate"} {
  create_generated_clock -name half_clk -source [get_ports line_clk] -divide_by 2 \
    [get_pins u_core.u_half_inv/Y]
}

# Metadata clock at the mux output, from line_clk
if {$generated && $::sdc_mode ne "half_rate"} {
  create_generated_clock -name meta_clk -source [get_ports line_clk] -combinational $mux_output
}

# Metadata clock at the mux output, from half_clk (named meta_half_clk beside the other leg)
if {$generated && $::sdc_mode eq "half_rate"} {
  create_generated_clock -name meta_clk -source [get_pins u_core.u_half_inv/Y] \
    -master_clock half_clk -combinational $mux_output
} elseif {$generated && $::sdc_mode eq "merged"} {
  create_generated_clock -name meta_half_clk -source [get_pins u_core.u_half_inv/Y] \
    -master_clock half_clk -combinational -add $mux_output
}

# Only one mux leg drives the metadata tree at a time
if {$::sdc_mode eq "merged" && $tree_built} {
  set_clock_groups -physically_exclusive -group meta_clk -group meta_half_clk
}

# Clocks of the metadata port and flops in each mode
if {!$generated} {
  set meta_clocks [get_clocks line_clk]
} else {
  set meta_clocks [get_clocks [dict get {full_rate meta_clk half_rate meta_clk
    merged {meta_clk meta_half_clk}} $::sdc_mode]]
}

# REGISTER BUS CLOCK
create_clock -name csr_clk -period $csr_period [get_ports csr_clk]

# MODE SELECT
# meta_half is static and picks the mux leg
if {$::sdc_mode eq "full_rate"} {
  set_case_analysis 0 [get_ports meta_half] ;# metadata clock from line_clk
} elseif {$::sdc_mode eq "half_rate"} {
  set_case_analysis 1 [get_ports meta_half] ;# metadata clock from half_clk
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
# which the make rules set from the installed signoff.
if {[info commands at_mean_arrival] eq ""} {
  if {![info exists ::env(SIGNOFF_SDC_TCL)] || ![file readable $::env(SIGNOFF_SDC_TCL)]} {
    error "flow.sdc: at_mean_arrival is undefined and SIGNOFF_SDC_TCL does not name signoff's sdc.tcl"
  }
  source $::env(SIGNOFF_SDC_TCL)
}

set line_in [get_ports {line_valid line_sop line_eop line_data[*] line_keep[*]}]
set line_out [get_ports {line_ready meta_phase}] ;# meta_phase marks meta_clk's edges for a receiver on line_clk
set outside [at_mean_arrival line_clk]
set_input_delay {*}$outside -max [expr {0.3 * $line_period}] $line_in
set_input_delay {*}$outside -min 20 $line_in
set_output_delay {*}$outside -max [expr {0.3 * $line_period}] $line_out
set_output_delay {*}$outside -min 0 $line_out

set meta_in [get_ports meta_ready]
set meta_out [get_ports {meta_valid meta_sop meta_eop meta_data[*] meta_keep[*] meta_record[*]}]
set add ""
foreach clock $meta_clocks {
  set outside [at_mean_arrival $clock]
  set budget [expr {0.3 * [clock_period $clock]}]
  set_input_delay {*}$outside -max $budget {*}$add $meta_in
  set_input_delay {*}$outside -min 20 -add_delay $meta_in
  set_output_delay {*}$outside -max $budget {*}$add $meta_out
  set_output_delay {*}$outside -min 0 -add_delay $meta_out
  set add -add_delay
}

set csr_in [get_ports {csr_sel csr_enable csr_write csr_addr[*] csr_wdata[*]}]
set csr_out [get_ports {csr_ready csr_rdata[*]}]
set outside [at_mean_arrival csr_clk]
set_input_delay {*}$outside -max [expr {0.3 * $csr_period}] $csr_in
set_input_delay {*}$outside -min 20 $csr_in
set_output_delay {*}$outside -max [expr {0.3 * $csr_period}] $csr_out
set_output_delay {*}$outside -min 0 $csr_out

# RESETS
# Each reset pin is asserted asynchronously and reaches only the reset synchronizers, their AND
# gates and the level synchronizers, several of them on line_clk, so it is bounded by the line
# period and has no removal check
set reset_pins [get_ports {line_rst_n meta_rst_n csr_rst_n}]
set_input_delay 0 -clock line_clk $reset_pins
set_max_delay -ignore_clock_latency $line_period -from $reset_pins
set_false_path -hold -from $reset_pins ;# no hold check under the bound above

# CROSSINGS
# Bounds follow the block specification's table of crossings. Gray pointer bits stay within one
# source period of each other, and held words settle well before the synchronized pointer or
# toggle lets them be used. Before the tree the flow times the metadata flops on line_clk
# itself, so the crossings are then plain single-cycle paths.
foreach clock [expr {$generated ? $meta_clocks : {}}] {
  set meta_bound [clock_period $clock]

  # FIFO storage into the output flops, qualified by the synchronized write pointers
  set_max_delay -ignore_clock_latency $meta_bound -from [get_clocks line_clk] -to $clock
  set_false_path -hold -from [get_clocks line_clk] -to $clock ;# no hold check under the bound above

  # Gray read pointers into u_read_sync of both FIFOs
  set_max_delay -ignore_clock_latency $meta_bound -from $clock -to [get_clocks line_clk]
  set_false_path -hold -from $clock -to [get_clocks line_clk] ;# no hold check under the bound above
}

# Gray write pointers into u_write_sync of both FIFOs, one line period
if {$generated} {
  set_max_delay -ignore_clock_latency $line_period -from [get_clocks line_clk] \
    -to [get_pins {u_core.u_beat_fifo.u_write_sync.first_stage*/D u_core.u_record_fifo.u_write_sync.first_stage*/D}]
}

# Register bus to line: request toggle into u_request_sync, and the held access it qualifies
set_max_delay -ignore_clock_latency $line_period -from [get_clocks csr_clk] -to [get_clocks line_clk]
set_false_path -hold -from [get_clocks csr_clk] -to [get_clocks line_clk] ;# no hold check under the bound above

# Line to register bus: answer toggle into u_answer_sync, and the read word it qualifies
set_max_delay -ignore_clock_latency $csr_period -from [get_clocks line_clk] -to [get_clocks csr_clk]
set_false_path -hold -from [get_clocks line_clk] -to [get_clocks csr_clk] ;# no hold check under the bound above
