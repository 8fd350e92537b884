# share of SLVT among the standard cells of the final database
set odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "build/slc_slice/final/slc_slice.odb"}]
set limit 35.0
if {![file exists $odb]} {
  puts "slvt_share database $odb missing fail"
  exit 1
}
read_db $odb

# taps, fill and decaps are left out, macros too
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
if {$cells == 0} {
  puts "slvt_share no standard cell in $odb fail"
  exit 1
}

set share [expr {100.0 * $slvt / $cells}]
set verdict [expr {$share <= $limit ? "pass" : "fail"}]
puts [format "slvt_share %.1f%% (%d of %d cells) limit %.0f%% %s" $share $slvt $cells $limit $verdict]
exit [expr {$verdict eq "pass" ? 0 : 1}]
