#!/bin/sh
# ============================================================================
# run.sh : build and run the decoder unit testbench
# ============================================================================

# usage: tests/unit/decoder/run.sh [plusargs], from the repository root
set -e
BUILD=${BUILD:-build/unit_decoder/bench}
mkdir -p "$BUILD"

verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module decoder_tb --Mdir "$BUILD" -o decoder_tb \
  rtl/common/raim_pkg.sv rtl/port/raim_code_pkg.sv \
  tb/cells/kit_cells.sv rtl/common/raim_clock_gate.sv \
  rtl/port/raim_dec_syndrome.sv rtl/port/raim_dec_forney.sv rtl/port/raim_dec_locate.sv \
  rtl/port/raim_dec_evaluate.sv rtl/port/raim_dec_correct.sv rtl/port/raim_decoder.sv \
  rtl/port/raim_encoder.sv tests/unit/decoder/decoder_tb.sv > "$BUILD.log" 2>&1 || { tail -30 "$BUILD.log"; exit 1; }

# The run passes only when the bench's own last line is BENCH PASS. Lines
# that start with a dash are the simulator's closing report.
"$BUILD/decoder_tb" "$@" | tee "$BUILD.run"
grep -v "^- " "$BUILD.run" | tail -n 1 | grep -qx "BENCH PASS"
