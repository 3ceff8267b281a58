#!/bin/bash
# Reset and crossing faults that the top bench must catch: crossing_faults.sh [VARIANT...]
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${WORK_DIR:-$root/build/control/crossing_faults}
jobs=${JOBS:-4}
variants=${*:-"async_port done_clear no_abort"}

# variant: file, text to replace, replacement, test run
declare -A file old new run
file[async_port]=wesel_trk.v
old[async_port]="assign pix_tready = hog_pix_ready;"
new[async_port]="assign pix_tready = hog_pix_ready \& core_rst_n;"
run[async_port]="+test=core_reset +seed=1"

# Not in the default list: a START that this creates is aborted one cycle
# later by the fabric reset, so nothing shows at the ports.
file[start_clear]=trk_regs.v
old[start_clear]="if (fabric_in_reset)"
new[start_clear]="if (1'b1)"
run[start_clear]="+test=fabric_reset +seed=1"

file[done_clear]=trk_seq.v
old[done_clear]="if (reset_age\[3\])"
new[done_clear]="if (1'b1)"
run[done_clear]="+test=core_reset +seed=1"

file[no_abort]=trk_seq.v
old[no_abort]="frame_running & (fabric_reset_seen | stream_fault)"
new[no_abort]="frame_running \& stream_fault"
run[no_abort]="+test=fabric_reset +seed=1"

# Macro and clock gate models; -O0 because the bench's largest function takes many minutes at -O1
models=$work/models.sv
mkdir -p "$work"
cat > "$models" <<MODELS
\`include "$root/sim/fakeram_256x128.v"
\`include "$root/sim/fakeram_256x64.v"
module ICGx4_ASAP7_75t_SL(output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  logic enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
MODELS

status=0
for variant in $variants; do
    dir=$work/$variant
    rm -rf "$dir"
    mkdir -p "$dir/rtl"
    cp "$root"/rtl/*.v "$dir/rtl/"
    target=$dir/rtl/${file[$variant]}
    sed -i "s/${old[$variant]}/${new[$variant]}/" "$target"
    if cmp -s "$target" "$root/rtl/${file[$variant]}"; then
        echo "$variant: patch did not apply"
        status=1
        continue
    fi

    if ! verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
            -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DTRK_SYNC_JITTER \
            --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
            --cc --main --exe --top-module wesel_trk_tb -o bench -Mdir "$dir/obj" \
            "$models" "$dir"/rtl/*.v "$root/tb/wesel_trk_tb.sv" > "$dir/build.log" 2>&1 \
        || ! make -s -C "$dir/obj" -f Vwesel_trk_tb.mk -j "$jobs" OPT_FAST=-O0 OPT_GLOBAL=-O0 >> "$dir/build.log" 2>&1; then
        echo "$variant: build failed, see $dir/build.log"
        status=1
        continue
    fi

    (cd "$root" && "$dir/obj/bench" ${run[$variant]} +period_ns=0.8417) > "$dir/run.log" 2>&1 || true
    if grep -q "^BENCH FAIL" "$dir/run.log"; then
        echo "$variant: caught, $(grep -m1 '^BENCH FAIL' "$dir/run.log")"
    else
        echo "$variant: NOT caught ($(tail -1 "$dir/run.log"))"
        status=1
    fi
done
exit $status
