#!/bin/bash
# Proof that a patched RTL module equals the frozen one, from matching start states
# usage: equiv.sh FROZEN.v PATCHED.v MODULE CHANNELS LOG
set -euo pipefail
frozen=$1; patched=$2; module=$3; channels=$4; log=$5

for file in "$frozen" "$patched"; do
    test -s "$file" || { echo "ERROR: $file is missing"; exit 1; }
done
mkdir -p "$(dirname "$log")"
script="${log%.log}.ys"

# Signals of one name are paired; a register that the patch removes or
# resizes stays unpaired, and what it feeds is proved over three cycles
# of logic (equiv_simple -seq 3) before the induction.
{
    for side in gold:"$frozen" gate:"$patched"; do
        echo "read_verilog -sv ${side#*:}"
        echo "chparam -set NUM_CHANNELS $channels $module"
        echo "hierarchy -top $module"
        echo "proc; flatten; memory; opt_clean"
        echo "rename $module ${side%%:*}"
        echo "design -stash ${side%%:*}"
    done
    echo "design -copy-from gold -as gold gold"
    echo "design -copy-from gate -as gate gate"
    echo "equiv_make gold gate equiv"
    echo "hierarchy -top equiv"
    echo "equiv_simple -seq 3"
    echo "equiv_induct -seq 3"
    echo "equiv_status -assert"
} > "$script"

if ! yosys -q -l "$log" -s "$script" > /dev/null 2>&1; then
    grep -A3 "Found .* \$equiv cells" "$log" || tail -5 "$log"
    echo "ECO EQUIV FAIL $module at $channels channels"
    exit 1
fi
grep -q "Equivalence successfully proven" "$log" || { echo "ERROR: no verdict in $log"; exit 1; }
echo "ECO EQUIV PASS $module at $channels channels: $(grep -o 'Of those cells [0-9]* are proven' "$log" | tail -1 | grep -o '[0-9]*') equivalences"
