#!/bin/bash
# Synthesis must see only stage1 and stage2 in trk_sync (--bad sets the model's define)
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${WORK_DIR:-$root/build/control/sync_synth_view}
mkdir -p "$work"
export TMPDIR=$work

define=""
if [ "$1" = "--bad" ]; then
    define="-DTRK_SYNC_JITTER"
fi

status=0
for reader in read_verilog read_slang; do
    log=$work/$reader.log
    if ! yosys -p "$reader $define $root/rtl/trk_sync.v; hierarchy -top trk_sync; proc; opt_clean; select -list t:\$dff %co:+[Q] w:* %i" > "$log" 2>&1; then
        echo "$reader: yosys failed, see $log"
        status=1
        continue
    fi
    flops=$(grep -c '^trk_sync/' "$log" || true)
    names=$(grep '^trk_sync/' "$log" | sed 's#trk_sync/##' | sort | tr '\n' ' ')
    if [ "$names" = "stage1 stage2 " ]; then
        echo "$reader: flops $names- pass"
    else
        echo "$reader: flops $names($flops) - FAIL"
        status=1
    fi
done
exit $status
