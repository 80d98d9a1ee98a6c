# one corner and one mode a session, as for the tree report
set corner $::env(WQM_SRAM_CORNER)
set mode $::env(WQM_SRAM_MODE)

read_db $::env(WQM_SRAM_ODB)
foreach lib $::env(WQM_SRAM_LIBS) {
  read_liberty $lib
}
read_spef $::env(WQM_SRAM_SPEF)
set ::clock_tree_built 1
read_sdc $::env(WQM_SRAM_SDC)

# Sign-off's SDC check reads the setup uncertainty on the SRAM clock pins as pclk's, so this
# shows which clocks reach them; only the expected one may.
set expected [expr { [info exists ::env(WQM_SRAM_CLOCK)] ? $::env(WQM_SRAM_CLOCK) : "clk_ch" }]
set clock_pins [get_pins {*.u_macro/clk0 *.u_macro/clk1}]
set clocks {}
foreach pin $clock_pins {
  foreach clock [get_property $pin clocks] {
    lappend clocks [get_property $clock name]
  }
}
set clocks [lsort -unique $clocks]
if { $clocks ne [list $expected] } {
  puts "FAIL sram clocks: $corner $mode, the [llength $clock_pins] SRAM clock pins are clocked by {$clocks}, not $expected alone"
  exit 1
}
puts "PASS sram clocks: $corner $mode, the [llength $clock_pins] SRAM clock pins are clocked by $expected alone"

# worst slew of the signal and clock inputs
set worst [dict create signal {0.0 none} clock {0.0 none}]
set inputs {}
foreach pin [get_pins {*.u_macro/*}] {
  if { [get_property $pin direction] ne "input" } {
    continue
  }
  set kind [expr { [regexp {/clk[01]$} [get_full_name $pin]] ? "clock" : "signal" }]
  set slew [get_property $pin slew_max]
  if { $slew > [lindex [dict get $worst $kind] 0] } {
    dict set worst $kind [list $slew [get_full_name $pin]]
  }
  if { $kind eq "signal" } {
    lappend inputs $pin
  }
}
if { [llength $inputs] != 504 } {
  error "[llength $inputs] SRAM signal inputs found, 504 expected"
}
set line [format "sram: %s %s" $corner $mode]
dict for {kind entry} $worst {
  append line [format ", %s slew %.3f ns at %s" $kind {*}$entry]
}

# worst setup and hold slack of the SRAM checks, with their margin
foreach side {max min} check {setup hold} {
  set path [lindex [find_timing_paths -to $inputs -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  if { $path eq "" } {
    error "no $check path reaches an SRAM input"
  }
  append line [format ", %s %+.3f ns at %s" $check [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}
puts $line
