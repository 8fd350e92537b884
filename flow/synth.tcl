yosys -import
package require json

set design [json::json2dict [exec cat design.json]]
set top [dict get $design top]
set out build/$top/synth
file mkdir $out

# liberty at ss
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs {}
foreach vt {RVT LVT} {
  lappend libs $kit/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  lappend libs $kit/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  lappend libs $kit/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  lappend libs $kit/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  lappend libs $kit/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach lib $libs {
  read_liberty -lib -overwrite $lib
}

# macros stay black boxes
foreach macro [dict get $design macros] {
  read_liberty -lib -overwrite $kit/$macro.lib
}

# elaborate
read_slang --top $top -D SYNTHESIS --ignore-assertions {*}[dict get $design files]
hierarchy -check -top $top

# generic synthesis
# Registers keep the RTL's encoding, and every flop is taken to start at 0 during optimization.
# Otherwise a register without reset is recoded as a state machine, or replaced by the constant
# it always loads on the strength of its unknown start, and the netlist no longer matches the RTL
# register by register. The start values are dropped again, since the kit's flops have none.
yosys proc
setundef -zero -init
synth -top $top -flatten -noabc -nofsm
setattr -unset init w:*

# register file
# Its registers reset with priority over their write enables, so they map to flops with both, which
# clockgate leaves alone, and the whole file would be clocked in every cycle. With the reset taken
# back into the data path, the enable becomes the write or count condition or the reset, and the
# banks get clock gates below. opt_dff builds that enable once per flop, so the copies are merged
# before clockgate, which groups flops by their enable net.
select -set register_file w:u_reg_port.* %ci1 t:*SDFFE* %i
dffunmap -srst-only @register_file
opt_dff -nosdff w:u_reg_port.* %ci1 t:*DFF* %i
opt_merge
opt_clean

# clock gates on register banks
# Banks under eight flops keep their enable muxes, which cost less than a gate and its own clock branch.
# The AXI pin registers keep theirs too: they load on a handshake input, which reaches a gate's enable
# about 200 ps late against the gate's early clock, beyond the port budget.
select -set axi_pins w:axi_* w:u_axi_master.axi_* w:u_axi_master.r_* %u %u %ci1 t:*DFF* %i
dffunmap -ce-only @axi_pins
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 8

# stable register names
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# flops
# DFFHQx4 has no scan twin, so every flop maps to DFFHQN, which the scan step swaps for SDFH.
# The x1p and xp sizes stay barred, as in the kit's own flow, to ease routing congestion.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* CKINVDC* SDF* ICG* DFFHQx4* DFFL* DHL* DLL*}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $kit/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib {*}$dont_use_args
opt

# logic
# abc maps for delay at the clk period against ss, with no adder map, and leaves buffering to
# placement, where the loads are known
set period_ps [expr {round(1000 * [dict get [lindex [dict get $design clocks] 0] period_ns])}]
set script [open $out/abc.script w]
puts $script "strash; &get -n; &fraig -x; &put; scorr; dc2; dretime; strash"
puts $script "&get -n; &st; &synch2; &if -g -K 6; &st; &dch -f; &nf -D $period_ps; &put"
puts $script "upsize -D $period_ps; dnsize -D $period_ps; stime -p"
close $script
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell BUFx4_ASAP7_75t_R"
puts $constraints "set_load 4.0"
close $constraints
set lib_args {}
foreach lib $libs {
  lappend lib_args -liberty $lib
}
setundef -zero
abc -script $out/abc.script {*}$lib_args {*}$dont_use_args -constr $out/abc.constr
opt_clean -purge

# netlist
splitnets
hilomap -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y
opt_clean -purge
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/$top.v

# cell counts
tee -q -o $out/stat.txt stat {*}$lib_args
proc count {pattern} {
  return [llength [tee -q -s result.string select -list $::top/t:$pattern]]
}
set cells [count *_ASAP7_75t_*]
set lines {}
lappend lines "standard cells  [format %6d $cells]"
lappend lines "flops           [format %6d [count DFF*]]"
lappend lines "clock gates     [format %6d [count ICG*]]"
lappend lines "tie cells       [format %6d [count TIE*]]"
lappend lines "buffers         [format %6d [count BUF*]]"
lappend lines "macros          [format %6d [count fakeram*]]"
foreach {vt suffix} {RVT R LVT L SLVT SL} {
  set vt_cells [count *_ASAP7_75t_$suffix]
  lappend lines "[format %-15s $vt] [format %6d $vt_cells]  [format %5.1f [expr {100.0 * $vt_cells / max($cells, 1)}]]%"
}
set summary [open $out/stat.txt a]
puts $summary ""
puts $summary [join $lines \n]
close $summary
puts [join $lines \n]
