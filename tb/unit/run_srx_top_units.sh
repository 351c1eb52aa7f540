#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${WORK:-$root/build/top/unit_bench}
mkdir -p "$work"
cd "$root"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module srx_top_units_tb --Mdir "$work/obj" \
  models/fakeregfile_128x64.v \
  "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
  rtl/common/srx_clock_buffer.sv rtl/common/srx_clock_mux.sv rtl/common/srx_reset_sync.sv \
  rtl/common/srx_ram_128x64.sv \
  rtl/top/srx_clock_root.sv rtl/top/srx_out_fifo.sv rtl/top/srx_merger.sv rtl/top/srx_health_monitor.sv \
  rtl/top/srx_axil_regs.sv rtl/top/srx_reg_bus.sv rtl/top/srx_top_units.sv \
  tb/unit/srx_top_units_tb.sv > "$work/build.log" 2>&1 || { tail -30 "$work/build.log"; echo "BENCH FAIL build"; exit 1; }
"$work/obj/Vsrx_top_units_tb" "$@" | tee "$work/run.log"
grep -q "^BENCH PASS" "$work/run.log" && ! grep -q "BENCH FAIL" "$work/run.log"
