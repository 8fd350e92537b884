# spread of clk arrival over every sink of the final layout, at one corner
source flow/settings.tcl
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "ss"}]
set odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build_dir/final/$design.odb"}]
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "$build_dir/final/$design.spef"}]
set limit_ps 80.0

foreach file [list $odb $spef] {
  if {![file exists $file]} {
    puts "clock_skew $corner $file missing fail"
    exit 1
  }
}
if {![info exists liberty($corner)]} {
  puts "clock_skew no views for corner $corner fail"
  exit 1
}

read_db $odb
define_corners $corner
foreach file $liberty($corner) {
  read_liberty -corner $corner $file
}
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
read_spef -corner $corner $spef

# Skew is read from nominal arrivals. The 5% derates belong to the slack
# checks, and here they would count every buffer of the tree twice.
unset_timing_derate

# sinks: register clock pins and the arrays' clock pins
set sinks [all_registers -clock clk -clock_pins]
set arrays [get_cells -quiet -filter "ref_name =~ fakeram7_*"]
foreach array $arrays {
  lappend sinks [get_pins [get_full_name $array]/clk]
}
set sinks [lsort -unique $sinks]
if {[llength $arrays] != 13 || [llength $sinks] < 1000} {
  puts "clock_skew $corner [llength $sinks] sinks and [llength $arrays] arrays found fail"
  exit 1
}

# rising-edge arrival at each sink
set earliest ""
set latest ""
set unclocked {}
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  if {$earliest eq "" || $arrival < $earliest} {
    set earliest $arrival
    set earliest_pin [get_full_name $pin]
  }
  if {$latest eq "" || $arrival > $latest} {
    set latest $arrival
    set latest_pin [get_full_name $pin]
  }
}
if {[llength $unclocked]} {
  puts "clock_skew $corner [llength $unclocked] sinks without a clk arrival, first [lindex $unclocked 0] fail"
  exit 1
}

set skew [expr {$latest - $earliest}]
set verdict [expr {$skew <= $limit_ps ? "pass" : "fail"}]
puts "earliest $earliest_pin [format %.1f $earliest] ps"
puts "latest   $latest_pin [format %.1f $latest] ps"
puts [format "clock_skew %s %.1f ps (arrival %.1f to %.1f ps over %d sinks, %d arrays) limit %.0f ps %s" \
  $corner $skew $earliest $latest [llength $sinks] [llength $arrays] $limit_ps $verdict]
exit [expr {$verdict eq "pass" ? 0 : 1}]
