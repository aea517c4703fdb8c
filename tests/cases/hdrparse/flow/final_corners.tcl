# CORNER FIGURES
# The final report reads one SPEF for both corners. Read it for each corner, as a one-corner
# session does, and write the figures of every corner.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set stream [open $::env(REPORTS_DIR)/6_corners.rpt w]
puts $stream "corner check worst_slack_ps tns_ps"
foreach corner $::env(CORNERS) {
  foreach {check side} {setup -max hold -min} {
    set wns [sta::worst_slack -corner $corner $side]
    set tns [sta::total_negative_slack -corner $corner $side]
    puts $stream [format "%s %s %.1f %.1f" $corner $check $wns $tns]
  }
}
close $stream
puts [exec cat $::env(REPORTS_DIR)/6_corners.rpt]
