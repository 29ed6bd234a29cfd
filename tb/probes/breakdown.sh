#!/bin/sh
# The walker probes reach inside the lanes, which the sign-off bench must not
# do, so this build stands beside it and is run by hand.
set -e

work=${WORK:-build/breakdown}
mkdir -p "$work"

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  --x-initial unique --x-assign unique -O1 --Mdir "$work/obj" --top-module hsr_tb -o bench -Itb -Irtl \
  tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv tb/probes/clock_gate_cell.sv rtl/hsr_pkg.sv rtl/*.sv tb/*.sv \
  tb/probes/hsr_walker_probe.sv > "$work/build.log"

status=0
for test in workload write_heavy; do
  "$work/obj/bench" +test=$test +period_ns=13.333 > "$work/$test.log" || status=1
  grep -E '^(FIGURE|BREAKDOWN|BENCH)' "$work/$test.log"
  # the simulator prints its own report after the bench's verdict
  grep -q '^BENCH PASS' "$work/$test.log" || status=1
  if grep -q '^BENCH FAIL' "$work/$test.log"; then
    status=1
  fi
done
exit $status
