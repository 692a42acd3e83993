# ============================================================================
# report.tcl : timing at both revisions, threshold mix and area
# ============================================================================

source flow/common/checks.tcl

# Periods of the base and ECO revisions in ps
set revisions {
  base {core_period 874.0 olink_period 3496.0}
  eco  {core_period 841.8 olink_period 3367.0}
}

# The stage is timed at the slow corner with the SDC of each revision in
# turn, read again in place. The uncertainty and the port budgets follow the
# SDC. Each revision ends with a one-line summary in the log.
proc report_stage {stage {route_log ""}} {
  global work level revisions

  set counts [flavour_counts]
  set cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
  set slvt  [expr {100.0 * [dict get $counts SL] / max(1, $cells)}]

  set overflow -
  regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_log -> overflow

  dict for {revision periods} $revisions {
    dict for {name value} $periods {
      set ::$name $value
    }
    read_constraints func

    set file $work/reports/${stage}_$revision.rpt
    tee -file $file -quiet [list eval {
      report_design_area
      report_worst_slack -max -digits 1
      report_tns -digits 1
      report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1
      report_check_types -max_slew -max_capacitance -max_fanout -violators
    }]
    set wns  [worst_slack -max]
    set tns  [total_negative_slack -max]
    set hold [worst_slack -min]
    puts [format "summary: level %s stage %s revision %s period %s ps wns %.1f ps tns %.1f ps hold %.1f ps cells %d slvt %.1f%% overflow %s" \
      $level $stage $revision [dict get $periods core_period] \
      $wns $tns $hold $cells $slvt $overflow]
  }
}
