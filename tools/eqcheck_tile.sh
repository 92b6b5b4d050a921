#!/bin/bash
# Proves a tile netlist equal to the RTL: eqcheck_tile.sh NETLIST STAGES_DIR [WORK_DIR]
set -euo pipefail
netlist=$1
stages=$2
lib=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in LVT SLVT; do
    libs+=($lib/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz $lib/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
           $lib/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz $lib/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
           $lib/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib)
done
libs+=($lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib)
rtl=(rtl/jet_pkg.sv $(ls rtl/common/*.sv | sort) $(ls rtl/tile/*.sv | sort))

# eqcheck refuses links and inputs in its own folder, so it runs in the real build folder
work=$(realpath -m "${3:-build/tile/eqcheck}")
rm -rf "$work"
mkdir -p "$work/in"

# The reference and the netlist both lose scan_out, which the RTL ties low
lib_args=()
for file in "${libs[@]}"; do
    lib_args+=(--lib "$file")
done
gatesyn ref --top jet_tile "${lib_args[@]}" --remove-port scan_out --findings "$work/in/findings.txt" \
    -o "$work/in/ref.v" "${rtl[@]}" > "$work/ref.log" 2>&1 || { tail -5 "$work/ref.log"; exit 5; }
python3 - "$netlist" "$work/in/net.v" <<'EDIT'
import re, sys
text = open(sys.argv[1]).read()
head, body = text.split(");", 1)
ports = [port.strip() for port in head.split("(", 1)[1].split(",")]
head = head.split("(", 1)[0] + "(" + ",\n    ".join(port for port in ports if port != "scan_out")
body = re.sub(r"^(\s*)output (\[2:0\] )?scan_out;", r"\1wire \2scan_out;", body, count=1, flags=re.M)
open(sys.argv[2], "w").write(head + ");" + body)
EDIT
cp -r "$stages" "$work/in/stages"

quoted=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'jet_tile'
verilog_design2_top: 'jet_tile'
liberty_files: [${quoted%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'ring_clk']
control_rule: off
constants: {scan_en: 0}
reset: {rst_n: 0, ring_rst_n: 0}
reset_cycles: 4
ignored_cells: ['TAPCELL_ASAP7_75t_L']
hints: ['in/stages']
threads: ${EQCHECK_THREADS:-4}
budget_wall_s: 1500
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB
cd "$work"
eqcheck --config job.yaml
