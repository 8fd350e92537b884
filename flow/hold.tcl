# hold on the shift paths, in bulk
# Each shift path runs straight from a QN to the next SI, and where the two
# flops hang on different branches of the tree most of them miss hold at some
# corner. repair_timing times the whole design after every buffer it adds, far
# too slowly for thousands of such endpoints. Each failing SI therefore gets a
# chain of BUFx2 in one go, counted at the smaller delay of a stage (8 ps at FF,
# 16 at SS), and repair_timing mends the rest. Extra delay on a shift path costs
# nothing, since SI has a whole period. The stage's name keeps the buffers'
# names apart from an earlier stage's.
proc pad_shift_hold {margin stage} {
  global corners
  set stage_delay(ff) 8.0
  set stage_delay(ss) 16.0
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

  set padding {}
  foreach corner $corners {
    tee -variable text -quiet [list report_checks -path_delay min -scenes $corner -format end \
      -group_path_count 100000 -slack_max $margin]
    foreach {line pin slack} [regexp -all -inline -line \
        {^(\S+/SI) \(\S+\)\s+\S+\s+\S+\s+(-?[\d.]+) \((?:VIOLATED|MET)\)$} $text] {
      set count [expr {int(ceil(($margin - $slack) / $stage_delay($corner)))}]
      if {![dict exists $padding $pin] || [dict get $padding $pin] < $count} {
        dict set padding $pin $count
      }
    }
  }

  set added 0
  set missed {}
  dict for {pin count} $padding {
    set name [file dirname $pin]
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
      set inst [$block findInst $name]
    }
    if {$inst eq "NULL"} {
      lappend missed $pin
      continue
    }
    set iterm [$inst findITerm SI]
    lassign [[$iterm getInst] getLocation] x y
    set net [$iterm getNet]
    $iterm disconnect
    for {set i 0} {$i < $count} {incr i} {
      set buffer [odb::dbInst_create $block $master shift_hold_${stage}_$added]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      set net [odb::dbNet_create $block shift_hold_net_${stage}_$added]
      [$buffer findITerm Y] connect $net
      incr added
    }
    $iterm connect $net
  }
  puts "shift hold: [dict size $padding] SI pins padded with $added BUFx2"
  if {[llength $missed]} {
    puts "shift hold: [llength $missed] SI pins not found in the database, first [lindex $missed 0]"
  }
  return $added
}
