source flow/setup.tcl

set out $::env(STAGE_DIR)
estimate_parasitics -placement

# Every endpoint must be constrained, by the constraints as written.
check_setup -verbose > $out/check_setup.txt
if {[file size $out/check_setup.txt]} {
  error "constraints leave paths unchecked, see $out/check_setup.txt"
}

# SLACK BY CLOCK
set clocks {clk_core clk_cxl pclk}
set file [open $out/slack.txt w]
puts $file [format "%-10s %10s %10s %10s" clock worst_ps tns_ps failing]
foreach clock $clocks {
  set worst ""
  foreach path [find_timing_paths -path_delay max -group_path_count 1 -to [get_clocks $clock]] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max 0 -to [get_clocks $clock]] {
    set total [expr {$total + [get_property $path slack]}]
    incr failing
  }
  puts $file [format "%-10s %10.1f %10.1f %10d" $clock $worst $total $failing]
}
close $file

# WORST PATHS
report_checks -path_delay max -group_path_count 10 -format end > $out/endpoints.txt
foreach clock $clocks {
  report_checks -path_delay max -path_group $clock -group_path_count 5 -fields {fanout cap slew} \
    > $out/paths_$clock.txt
}
report_checks -path_delay min -group_path_count 5 -format end > $out/hold.txt
report_design_area > $out/area.txt
