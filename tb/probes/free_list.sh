#!/bin/sh
# The node port probes reach inside the spine, which the sign-off bench must
# not do, so this build stands beside it and is run by hand.
set -e

work=${WORK:-build/free_list}
mkdir -p "$work"

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  --x-initial unique --x-assign unique -O1 --Mdir "$work/obj" --top-module hsr_tb -o bench -Itb -Irtl \
  tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv tb/probes/clock_gate_cell.sv rtl/hsr_pkg.sv rtl/*.sv tb/*.sv \
  tb/probes/hsr_node_port_probe.sv > "$work/build.log"

"$work/obj/bench" +test=freelist +seed=3 +period_ns=13.333 > "$work/freelist.log" || true
grep -E '^(FIGURE|FREELIST|BENCH)' "$work/freelist.log"

# the simulator prints its own report after the bench's verdict
grep -q '^BENCH PASS' "$work/freelist.log" && ! grep -q '^BENCH FAIL' "$work/freelist.log"
