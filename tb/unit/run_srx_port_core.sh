#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/portcore/unit}
mkdir -p "$build"

cd "$root"
sources=(
  rtl/common/srx_pkg.sv
  rtl/common/srx_sync.sv
  rtl/common/srx_reset_sync.sv
  rtl/common/srx_clock_mux.sv
  rtl/common/srx_ram_32x46.sv
  rtl/common/srx_ram_64x64.sv
  models/fakeregfile_32x46.v
  models/fakeregfile_64x64.v
  rtl/port/srx_gf_pkg.sv
  rtl/port/srx_8b10b_decode.sv
  rtl/port/srx_lane_rx.sv
  rtl/port/srx_lane_reset.sv
  rtl/port/srx_lane_read.sv
  rtl/port/srx_deskew.sv
  rtl/port/srx_remap.sv
  rtl/port/srx_port_regs.sv
  rtl/port/srx_rs_segment.sv
  rtl/port/srx_rs_syndrome.sv
  rtl/port/srx_rs_keyeq.sv
  rtl/port/srx_rs_correct.sv
  rtl/port/srx_rs_decoder.sv
  rtl/port/srx_packet.sv
  rtl/port/srx_port.sv
  tb/unit/srx_port_core_tb.sv
)

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module srx_port_core_tb --Mdir "$build/obj" -o srx_port_core_tb "${sources[@]}" > "$build/build.log" 2>&1 \
  || { tail -40 "$build/build.log"; echo "FAIL srx_port_core_tb: build"; exit 1; }

"$build/obj/srx_port_core_tb" "$@" | tee "$build/run.log"
grep -q "^PASS srx_port_core_tb" "$build/run.log"
