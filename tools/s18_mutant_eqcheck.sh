#!/bin/bash
# eqcheck of one mutant of the 18-slot derivative against the frozen design, at the ports
#     s18_mutant_eqcheck.sh tile|top NAME|frozen WORK [BUDGET_S] [JOB_LINE]
# WORK is the real path of build/s18/mutant_proofs, because eqcheck refuses a path through the
# build link. The mutant's reference is lowered to Yosys gate cells, since eqcheck reads word
# cells in the golden alone.
set -uo pipefail
level=$1
name=$2
work=$3
budget=${4:-900}
extra_key=${5:-}
src=build/s18/src
lib=$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

case $level in
    tile) top=jet_tile ;;
    top) top=jet_builder ;;
    *) echo "s18_mutant_eqcheck: LEVEL is tile or top" >&2; exit 4 ;;
esac

# sources and references
rtl_files() {
    local rtl=$1
    echo "$job/fakeregfile_box.sv" "$rtl/jet_pkg.sv" $(ls "$rtl"/common/*.sv | sort) $(ls "$rtl"/tile/*.sv | sort)
    if [ "$level" = top ]; then
        ls "$rtl"/top/*.sv | sort
    fi
}

reference() {  # reference RTL_DIR OUT
    gatesyn ref --top $top --lib "$lib" --blackbox fakeregfile_128x64 --remove-port scan_out \
        --findings "$2.findings" -o "$2" $(rtl_files "$1") > "$2.log" 2>&1 \
        || { tail -5 "$2.log"; exit 5; }
}


job=$work/eq/$name
[ "$name" = frozen ] && job=$work/eq/${level}_frozen
rm -rf "$job"
mkdir -p "$job/in"
# RAM macro as a black box
cat > "$job/fakeregfile_box.sv" <<'BOX'
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);
endmodule
BOX
if [ "$name" = frozen ]; then
    cand_rtl=$src/rtl
else
    python3 tools/s18_mutant_src.py --src $src --out "$job/src" "$name" || exit 5
    cand_rtl=$job/src/rtl
fi
reference $src/rtl "$job/in/ref.v"
reference "$cand_rtl" "$job/cand_ref.v"
yosys -q -l "$job/lower.log" -p "read_liberty -lib $lib; read_verilog -sv -lib $job/in/ref.v.boxes;
    read_verilog -sv -icells $job/cand_ref.v; hierarchy -top $top; proc; techmap; setundef -zero;
    opt_clean; write_verilog -noattr -noexpr $job/in/cand.v" || exit 5

cat > "$job/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/cand.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['$lib']
mode: reset
golden_x: free
coarse_cells: true
fine_cells: both
clock: ['clk', 'ring_clk']
control_rule: off
constants: {scan_en: 0}
reset: {rst_n: 0, ring_rst_n: 0}
reset_cycles: 4
settle_on: each_clock
threads: 1
budget_wall_s: $budget
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB
if [ -n "$extra_key" ]; then
    echo "$extra_key" >> "$job/job.yaml"
fi
cd "$job"
start=$(date +%s)
timeout $((budget + 300)) eqcheck --config job.yaml > run.out 2>&1
rc=$?
end=$(date +%s)
verdict=$(grep -o 'Verdict: .*' run.out | tail -1)
echo "eqcheck $level $name: exit $rc after $((end - start)) s; ${verdict:-no verdict line (exit $rc of timeout)}" \
    | tee verdict.txt
exit $rc
