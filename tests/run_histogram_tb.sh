#!/bin/bash
set -u
cd "$(dirname "$0")/.."

out="${HISTOGRAM_TB_DIR:-build/histogram_tb}"
mkdir -p "$out"

rtl="${HISTOGRAM_RTL:-rtl/wqm_histogram.sv}"

verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 4 \
  --top-module wqm_histogram_tb -Mdir "$out/obj" \
  "$rtl" \
  rtl/wqm_sram_256x32.sv \
  rtl/wqm_clock_gate.sv \
  tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v \
  tb/models/sky130_fd_sc_hd__sdlclkp_1.v \
  tb/wqm_histogram_tb.sv > "$out/build.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  tail -n 40 "$out/build.log"
  echo "BENCH FAIL (build)"
  exit 1
fi

timeout 60 "$out/obj/Vwqm_histogram_tb" +verilator+quiet > "$out/run.log" 2>&1
status=$?
grep -v -E '^- .*: Verilog \$finish$' "$out/run.log" > "$out/bench.log"
cat "$out/bench.log"

last=$(tail -n 1 "$out/bench.log")
if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ]; then
  echo "bench did not end with BENCH PASS (exit status $status)" >&2
  exit 1
fi

# Sign-off sets its mutant 2 aside, or not, from run to run (a tool row in signoff/pending), so
# this bench stands in for it: with table 0's forwarding compare stuck true it must fail.
if [ -z "${HISTOGRAM_RTL:-}" ]; then
  mutant="$out/mutant2"
  mkdir -p "$mutant"
  sed 's/assign match1  = (stage1_addr_q\[t\] == stage2_addr_q)/assign match1  = (t == 0 || stage1_addr_q[t] == stage2_addr_q)/' \
    rtl/wqm_histogram.sv > "$mutant/wqm_histogram.sv"
  if cmp -s rtl/wqm_histogram.sv "$mutant/wqm_histogram.sv"; then
    echo "mutant 2 was not applied" >&2
    exit 1
  fi
  if HISTOGRAM_RTL="$mutant/wqm_histogram.sv" HISTOGRAM_TB_DIR="$mutant" bash tests/run_histogram_tb.sh > "$mutant/bench.out" 2>&1; then
    echo "the bench passed with mutant 2 (table 0's forwarding compare stuck true)" >&2
    exit 1
  fi
  echo "mutant 2: $(grep -E '^[0-9]+ errors' "$mutant/bench.out" | tail -n 1), BENCH FAIL as intended"
fi
