#!/bin/bash
# SymbiYosys miter of the frozen tile against a mutant, where eqcheck gives no answer
#     s18_mutant_sby.sh NAME|frozen WORK prove|bmc [DEPTH] [ENGINE] [BUDGET_S] [INV]
# NAME is a tile-level mutant of s18_mutant_src.py. With INV (tools/s18_mutant_inv) the mutant is
# cut at its registers and the invariant proven with the outputs' equality.
set -uo pipefail
name=$1
work=$2
mode=$3
depth=${4:-40}
engine=${5:-}
budget=${6:-1800}
inv=${7:-}
src=build/s18/src
lib=$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
if [ -z "$engine" ]; then
    if [ "$mode" = prove ]; then engine="abc pdr"; else engine="smtbmc yices"; fi
fi

run=$work/sby/${name}_$mode${inv:+_$(basename "$inv" .inv)}
rm -rf "$run"
mkdir -p "$run"
if [ "$name" = frozen ]; then
    cand_rtl=$src/rtl
else
    python3 tools/s18_mutant_src.py --src $src --out "$run/src" "$name" || exit 5
    cand_rtl=$run/src/rtl
fi
reference() {  # reference RTL_DIR OUT
    gatesyn ref --top jet_tile --lib "$lib" --remove-port scan_out -o "$2" \
        "$1/jet_pkg.sv" $(ls "$1"/common/*.sv | sort) $(ls "$1"/tile/*.sv | sort) > "$2.log" 2>&1 \
        || { tail -5 "$2.log"; exit 5; }
}
reference $src/rtl "$run/gold_ref.v"
reference "$cand_rtl" "$run/gate_ref.v"
python3 tools/s18_mutant_sby.py --gold "$run/gold_ref.v" --gate "$run/gate_ref.v" --top jet_tile \
    --out "$run" --mode "$mode" --depth "$depth" --engine "$engine" ${inv:+--inv "$inv"} || exit 5
cd "$run"
start=$(date +%s)
timeout "$budget" sby -f miter.sby > sby.out 2>&1
rc=$?
end=$(date +%s)
status=$(grep -o 'DONE (.*)' sby.out | tail -1)
echo "sby $name $mode${inv:+ with $(basename "$inv")} ($engine, depth $depth): exit $rc after $((end - start)) s; ${status:-no DONE line, stopped at the budget of $budget s}" \
    | tee verdict.txt
exit $rc
