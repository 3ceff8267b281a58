#!/bin/bash
# Build and run the control unit test with Verilator
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${WORK_DIR:-$root/build/control/unit}
mkdir -p "$work"

verilator --binary --timing -j 2 -Wno-fatal -Wno-LATCH --x-assign unique --x-initial unique \
    --top-module tb_control -Mdir "$work/obj" -o tb_control \
    "$root/tests/unit/control/tb_control.sv" \
    "$root/rtl/trk_regs.v" "$root/rtl/trk_seq.v" "$root/rtl/trk_sync.v" \
    "$root/rtl/trk_sram_256x128.v" "$root/rtl/trk_sram_256x64.v" \
    "$root/sim/fakeram_256x128.v" "$root/sim/fakeram_256x64.v" > "$work/build.log" 2>&1 \
    || { tail -40 "$work/build.log"; echo "control unit test: 0 passed, 1 failed"; exit 1; }

"$work/obj/tb_control" +verilator+rand+reset+2 +verilator+quiet | grep -v 'Verilog \$finish' > "$work/run.log"
cat "$work/run.log"
if ! tail -1 "$work/run.log" | grep -q "^control unit test: "; then
    echo "control unit test: 0 passed, 1 failed"
    exit 1
fi
tail -1 "$work/run.log" | grep -q ", 0 failed$"
