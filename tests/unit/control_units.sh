#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build}/unit_control
mkdir -p "$build"

rtl="$root/rtl"
flags="--binary --timing -j ${UNIT_JOBS:-2} -Wno-fatal -Wno-lint -Wno-style"

# AXI SLAVE
verilator $flags --top-module ctrl_axi_slave_tb -Mdir "$build/axi_slave" \
  "$rtl/ibecc_pkg.sv" "$rtl/input_skid.sv" "$rtl/burst_split.sv" "$rtl/axi_slave.sv" \
  "$root/tests/unit/ctrl_axi_slave_tb.sv"
"$build/axi_slave/Vctrl_axi_slave_tb" | tee "$build/axi_slave.log"
grep -q "^PASS ctrl_axi_slave" "$build/axi_slave.log"

# ADDRESS REMAP
verilator $flags --top-module ctrl_addr_remap_tb -Mdir "$build/addr_remap" \
  "$rtl/ibecc_pkg.sv" "$rtl/line_remap.sv" "$rtl/addr_remap.sv" \
  "$root/tests/unit/ctrl_addr_remap_tb.sv"
"$build/addr_remap/Vctrl_addr_remap_tb" | tee "$build/addr_remap.log"
grep -q "^PASS ctrl_addr_remap" "$build/addr_remap.log"

# WRITE STAGING
verilator $flags --top-module ctrl_staging_tb -Mdir "$build/staging" \
  "$rtl/ibecc_pkg.sv" "$rtl/gf_pkg.sv" "$rtl/gf_mul.sv" "$rtl/clock_gate.sv" "$rtl/sram_64x256.sv" \
  "$root/models/fakeram7_64x256.sv" "$rtl/rs_encoder.sv" "$rtl/line_remap.sv" "$rtl/write_staging.sv" \
  "$rtl/sched_request.sv" \
  "$root/tests/unit/ctrl_staging_tb.sv"
"$build/staging/Vctrl_staging_tb" | tee "$build/staging.log"
grep -q "^PASS ctrl_staging" "$build/staging.log"
