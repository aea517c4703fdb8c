# HOLD UNCERTAINTY
# flow.sdc gives every clock 10 ps. Each clock gets a raise of its own, because the ingress
# registers crowd just above the 20 ps that the flow's hold repair left, while the register bus
# and egress registers lie higher.
set_clock_uncertainty -hold 18 [get_clocks ing_clk]
set_clock_uncertainty -hold 42 [get_clocks rb_clk]

# The egress clock is egr_clk in one mode and egr_div in the other, so it is found as the clock left
foreach clock [all_clocks] {
  if {[get_name $clock] ni {ing_clk rb_clk}} {
    set_clock_uncertainty -hold 46 $clock
  }
}

# MAX TRANSITION
# The timer takes a slew limit per clock, port or design only. This one is on every clock's data
# path, which with propagated clocks takes in the clock tree's pins too. It lies above the worst
# slew of any pin whose driver the ECO may not change (198 ps, a register output at the slow corner).
set_max_transition -data_path 205 [all_clocks]

# MAX CAPACITANCE
# The timer accepts a capacitance limit on an instance pin but never checks it, so this one is set
# on the design. It lies above the largest load of any driver that the ECO may not change or that
# drives a clock net, port, macro pin or dont-touch net (38 fF at the fast corner).
set_max_capacitance 44 [current_design]
