# SLACK FIGURES OF THE ECO STAGES
# Worst and total negative slack per scene; hold at each scene under its own corner's derates
# (flow/hold_scenes.tcl, sourced first), setup under the slow corner's.
proc eco_figures {tag} {
  set figures {}
  foreach scene {slow fast} {
    lappend figures [format "%s_setup_%s_wns_ps %.1f" $tag $scene [worst_slack -max -scene $scene]]
    lappend figures [format "%s_setup_%s_tns_ps %.1f" $tag $scene [total_negative_slack -max -scene $scene]]
    set_role_derates [dict get {slow slow fast fast} $scene]
    lappend figures [format "%s_hold_%s_wns_ps %.1f" $tag $scene [worst_slack -min -scene $scene]]
    lappend figures [format "%s_hold_%s_tns_ps %.1f" $tag $scene [total_negative_slack -min -scene $scene]]
    set_role_derates slow
  }
  lappend figures "${tag}_slew_misses [sta::max_slew_violation_count]"
  return $figures
}
