source flow/settings.tcl

set odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build_dir/final/$design.odb"}]
set out $::env(SELFTEST_DIR)
file mkdir $out
read_db $odb
set db [ord::get_db]
set block [ord::get_db_block]

# two cells in five swapped to their SLVT twins, in place
set swapped {}
set index 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  if {[incr index] % 5 >= 2} continue
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> stem]} continue
  set twin [$db findMaster ${stem}SL]
  if {$twin ne "NULL"} {
    $inst swapMaster $twin
    lappend swapped [list $inst $master]
  }
}
write_db $out/slvt_heavy.odb
foreach entry $swapped {
  lassign $entry inst master
  $inst swapMaster $master
}

# the core widened and raised by a fifth, so the same cells fill less of it
set core [$block getCoreArea]
set original [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] \
  [expr {[$core xMin] + [$core dx] * 6 / 5}] [expr {[$core yMin] + [$core dy] * 6 / 5}]]
write_db $out/wide_core.odb
$block setCoreArea $original

# one data array clocked straight from the clk port, ahead of the tree
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x256"} break
}
set clock_pin [$inst findITerm clk]
$clock_pin disconnect
$clock_pin connect [[$block findBTerm clk] getNet]
write_db $out/array_on_root.odb
puts "bad databases in $out: [llength $swapped] cells swapped to SLVT, array [$inst getName] on the clk port"
