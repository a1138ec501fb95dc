#!/usr/bin/env bash
# Four-state reset simulation of kdet_top in Icarus. The RTL is first turned
# into one flat module of plain Verilog by Yosys (read_slang, proc), because
# Icarus does not read every SystemVerilog form of the RTL. The macro and
# clock-gate models are elaborated with it, and the processes keep their X
# semantics.
# The RTL folder is the first argument (rtl/, release 1.0, by default).
set -euo pipefail
cd "$(dirname "$0")/.."
src=${1:-rtl}
out=build/fourstate/$(echo "$src" | tr / _)
mkdir -p "$out"

# read_slang's parallel parsing crashed about one run in six here (1 of 6,
# then 0 of 15 with one thread), so it parses on one thread.
rtl=($src/common/kdet_pkg.sv $(ls $src/common/kdet_[!p]*.sv) $(ls $src/part/*.sv) $(ls $src/top/*.sv))
yosys -q -l "$out/yosys.log" -p "
  read_slang --threads 1 ${rtl[*]} $src/models/*.sv tb/kit/ICGx1_ASAP7_75t_R.sv --top kdet_top
  hierarchy -top kdet_top
  proc
  bwmuxmap
  opt_clean
  write_verilog -noattr $out/kdet_top_rtl.v
"

iverilog -g2012 -o "$out/fourstate.vvp" -s kdet_fourstate_tb \
    "$out/kdet_top_rtl.v" tb/kdet_fourstate_tb.sv
vvp -n "$out/fourstate.vvp" | tee "$out/fourstate.log"
grep "^FOURSTATE" "$out/fourstate.log" | tail -n 1 | grep -q "^FOURSTATE PASS$"
