#!/bin/sh
# Builds and runs the decoder unit testbench with Verilator.
# usage: tests/unit/decoder/run.sh [plusargs], from the repository root
set -e
BUILD=${BUILD:-build/unit_decoder/bench}

# Loops stay rolled. Unrolled, the constant multipliers become about 20 MB
# of C++, which takes over a minute to compile.
verilator --binary --timing --timescale 1ns/1ps -j 2 --unroll-count 1 --unroll-stmts 1 -Wno-fatal -Wno-lint -Wno-style \
  --top-module decoder_tb --Mdir "$BUILD" -o decoder_tb \
  rtl/common/raim_pkg.sv rtl/port/raim_code_pkg.sv \
  tb/cells/kit_cells.sv rtl/common/raim_clock_gate.sv \
  rtl/port/raim_dec_syndrome.sv rtl/port/raim_dec_forney.sv rtl/port/raim_dec_locate.sv \
  rtl/port/raim_dec_evaluate.sv rtl/port/raim_dec_correct.sv rtl/port/raim_decoder.sv \
  rtl/port/raim_encoder.sv tests/unit/decoder/decoder_tb.sv > "$BUILD.log" 2>&1 || { tail -30 "$BUILD.log"; exit 1; }
"$BUILD/decoder_tb" "$@"
