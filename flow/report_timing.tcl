source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(WQM_REPORT_ODB)

# after the tree, port budgets count from its mean arrival
if { [env_var_exists_and_non_empty WQM_REPORT_TREE] } {
  set ::clock_tree_built 1
}
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics come first, as in sign-off, since the port budgets take the mean clock arrival
# when the SDC is read.
if { [env_var_exists_and_non_empty WQM_REPORT_SPEF] } {
  read_spef $::env(WQM_REPORT_SPEF)
} else {
  estimate_parasitics -placement
}
read_sdc $::env(WQM_REPORT_SDC)

proc report_worst { kind corner group count } {
  puts "\n$kind at corner $corner, path group $group"
  puts [format "%-10s %-60s %s" slack startpoint endpoint]
  foreach path [find_timing_paths -path_delay $kind -corner $corner -path_group $group \
      -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    puts [format "%-10.3f %-60s %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

report_worst max slow clk_ch 5
report_worst max slow pclk 5
report_worst max slow asynchronous 3
report_worst min fast clk_ch 5
report_worst min fast pclk 3
puts ""
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -corner slow -path_group clk_ch -fields {fanout cap slew}
check_setup -verbose
