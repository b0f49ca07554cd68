# Run by worst_paths.py in the timer, one corner and one mode a session.
foreach lef $::env(WORST_LEFS) {
  read_lef $lef
}
foreach lib $::env(WORST_LIBS) {
  read_liberty $lib
}
read_def $::env(WORST_DEF)

# PARASITICS
# A flat layout's SPEF may name its divider '|', since a slash is part of the names.
proc read_parasitics {spef} {
  set divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  if {$divider ne "/"} {
    sta::set_path_divider $divider
  }
  read_spef $spef
  if {$divider ne "/"} {
    sta::set_path_divider /
  }
}
read_parasitics $::env(WORST_SPEF)

# CONSTRAINTS
set sdc_mode $::env(WORST_MODE)
set clock_tree_built 1
source $::env(WORST_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The port budgets pick their reference register from the arrivals on the parasitics,
# so these are read before the constraints. They are read again afterwards, as the
# sign-off's timer does, so that both time the same nets.
read_parasitics $::env(WORST_SPEF)

# REPORTS
# Ten paths a group and one an endpoint, sorted across the groups. The caller keeps the
# ten worst and requires the closing line, so that a cut report is never read as short.
# The expanded format is not used: it leaves out the reference register's clock path and
# the external delay of an input whose budget counts from a clk_axi register.
set side $::env(WORST_SIDE)
set report $::env(WORST_REPORT)
report_checks -path_delay $side -group_path_count $::env(WORST_COUNT) -endpoint_path_count 1 -sort_by_slack \
  -format full_clock -digits 2 > $report
report_worst_slack -$side -digits 2 >> $report
set out [open $report a]
puts $out "end of report"
close $out
