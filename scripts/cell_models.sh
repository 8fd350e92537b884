#!/usr/bin/env bash
# simulation models of the kit's standard cells, written into a run folder
set -euo pipefail
out=${1:?usage: cell_models.sh FOLDER}
mkdir -p "$out"
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

# functions from Liberty
commands=""
for vt in R L SL; do
  for group in AO_${vt}VT_TT_nldm_211120.lib.gz INVBUF_${vt}VT_TT_nldm_220122.lib.gz \
      OA_${vt}VT_TT_nldm_211120.lib.gz SIMPLE_${vt}VT_TT_nldm_211120.lib.gz SEQ_${vt}VT_TT_nldm_220123.lib; do
    file=$lib_dir/asap7sc7p5t_$group
    [ -f "$file" ] || { echo "cell models: $file missing" >&2; exit 1; }
    commands+="read_liberty -ignore_miss_func $file; "
  done
done
yosys -q -l "$out/cells.log" -p "$commands write_verilog -noattr $out/cells.v"

# Liberty gives the clock gates a state table, which read_liberty leaves out.
# The enable latch is open while CLK is low, and SE opens the gate for shift.
names=$(grep -ho "cell (ICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]*)" "$lib_dir"/asap7sc7p5t_SEQ_*VT_TT_nldm_220123.lib \
  | sed 's/cell (\(.*\))/\1/' | sort -u)
[ -n "$names" ] || { echo "cell models: no clock gate found in Liberty" >&2; exit 1; }
: > "$out/icg.v"
for name in $names; do
  cat >> "$out/icg.v" <<MODEL
module $name (input CLK, input ENA, input SE, output GCLK);
  reg open;
  always @(CLK or ENA or SE)
    if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule

MODEL
done
echo "cell models: $(grep -c '^module' "$out/cells.v") from Liberty, $(echo "$names" | wc -w) clock gates in $out"
