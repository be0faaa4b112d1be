#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build}/unit_read
mkdir -p "$build"

model=""
for candidate in "$root/models/fakeram7_64x256.sv"; do
  if [ -f "$candidate" ]; then
    model=$candidate
  fi
done
if [ -z "$model" ] || [ ! -f "$root/rtl/sram_64x256.sv" ]; then
  echo "FAIL read units: sram_64x256 wrapper or fakeram7_64x256 model missing"
  exit 1
fi

if [ -z "${FLOW_HOME:-}" ] || [ ! -f "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" ]; then
  echo "FAIL read units: FLOW_HOME is not set or has no ASAP7 cell models for the clock gate"
  exit 1
fi
cells="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"

rtl="$root/rtl"
flags="--binary --timing -j ${UNIT_JOBS:-4} -Wno-fatal -Wno-lint -Wno-style"

verilator $flags --top-module read_output_tb -Mdir "$build/read_output" \
  "$rtl/ibecc_pkg.sv" "$rtl/clock_gate.sv" "$cells" "$rtl/read_output.sv" "$root/tests/unit/read_output_tb.sv"
"$build/read_output/Vread_output_tb" | tee "$build/read_output.log"
grep -q "^PASS read_output_tb" "$build/read_output.log"

verilator $flags --top-module read_reorder_tb -Mdir "$build/read_reorder" \
  "$rtl/ibecc_pkg.sv" "$rtl/sram_64x256.sv" "$model" \
  "$rtl/rob_desc_queue.sv" "$rtl/rob_slot_table.sv" "$rtl/rob_assembler.sv" \
  "$rtl/read_reorder.sv" "$rtl/clock_gate.sv" "$cells" "$rtl/read_output.sv" "$root/tests/unit/read_reorder_tb.sv"
"$build/read_reorder/Vread_reorder_tb" | tee "$build/read_reorder.log"
grep -q "^PASS read_reorder_tb" "$build/read_reorder.log"
