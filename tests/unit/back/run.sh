#!/bin/sh
# ============================================================================
# run.sh    Build and run the back-end unit testbenches
# ============================================================================
#
# Usage: tests/unit/back/run.sh [BUILD_DIR] [THREADS], from the repository root

set -e

build=${1:-build/rtl_back}
threads=${2:-3}
root=$(pwd)

build_bench() {
  name=$1
  shift
  mkdir -p "$build/$name"
  (cd "$build/$name" && verilator --binary --timing -j "$threads" -Wno-fatal -Wno-WIDTH \
    --top-module "tb_$name" -o "tb_$name" "$@" "$root/tests/unit/back/tb_$name.sv" > build.log 2>&1)
}

# Aligner on the frame buffer
build_bench aligner \
  "$root"/tb/macros/fakeram_256x128.sv "$root"/tb/cells/ICGx1_ASAP7_75t_L.sv \
  "$root"/rtl/tre_clock_gate.sv "$root"/rtl/tre_sram_256x128.sv \
  "$root"/rtl/tre_frame_buffer.sv "$root"/rtl/tre_aligner.sv

for case in example deficit late flush "rotation +seed=1" "rotation +seed=2" "rotation +seed=3"; do
  set -- $case
  "$build/aligner/obj_dir/tb_aligner" +test=$1 $2 | grep -q '^PASS' || { echo "aligner $case: FAIL"; exit 1; }
  echo "aligner $case: PASS"
done

# Line FIFO
build_bench line_fifo \
  "$root"/tb/macros/fakeregfile_64x64.sv "$root"/rtl/tre_sync.sv \
  "$root"/rtl/tre_fifo_ram_64x64.sv "$root"/rtl/tre_line_fifo.sv

for seed in 1 2 3; do
  "$build/line_fifo/obj_dir/tb_line_fifo" +seed=$seed | grep -q '^PASS' || { echo "line FIFO seed $seed: FAIL"; exit 1; }
  echo "line FIFO seed $seed: PASS"
done

# Register file and register port
build_bench regs \
  "$root"/tb/cells/ICGx1_ASAP7_75t_L.sv "$root"/rtl/tre_clock_gate.sv "$root"/rtl/tre_sync.sv \
  "$root"/rtl/tre_cfg_port.sv "$root"/rtl/tre_regs.sv

"$build/regs/obj_dir/tb_regs" | grep -q '^PASS' || { echo "registers: FAIL"; exit 1; }
echo "registers: PASS"
