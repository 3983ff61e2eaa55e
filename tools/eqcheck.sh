#!/bin/sh
# Equivalence of a gate netlist of cac with its RTL; called by tools/tools.mk.
# A scan netlist is compared in functional mode: scan_en held at 0 and the
# scan outputs, which the RTL ties low, taken off both sides.
set -eu

top=$1 netlist=$2 run_dir=$3 stages=$4 wall_s=$5 cell_lib=$6 sram_lib=$7
shift 7
[ "$1" = "--" ] && shift
root=$(pwd)
gatesyn=${GATESYN:-gatesyn}
eqcheck=${EQCHECK:-eqcheck}
threads=${THREADS:-4}

run_dir=$(realpath -m "$run_dir")
rm -rf "$run_dir"
mkdir -p "$run_dir/in"

scan=0
if grep -q 'sg13g2_sdf' "$netlist"; then
    scan=1
fi

# The reference: the RTL as Yosys's word cells, nothing optimised.
remove=""
if [ $scan = 1 ]; then
    remove="--remove-port scan_out"
fi
"$gatesyn" ref --top "$top" --lib "$cell_lib" --lib "$sram_lib" $remove \
    --findings "$run_dir/in/findings.txt" --threads "$threads" \
    -o "$run_dir/in/ref.v" "$@" > "$run_dir/ref.log" 2>&1 || {
    tail -20 "$run_dir/ref.log"; exit 1; }

# The netlist, with the scan outputs made inner wires where it has scan.
if [ $scan = 1 ]; then
    python3 "$root/tools/eq_drop_ports.py" "$top" scan_out < "$netlist" > "$run_dir/in/netlist.v"
else
    cp "$netlist" "$run_dir/in/netlist.v"
fi

# The stages of synthesis guide the search; nothing in them is believed.
hints=""
if [ -d "$stages" ]; then
    cp -r "$stages" "$run_dir/in/stages"
    hints="hints: ['in/stages']"
fi

constants=""
if [ $scan = 1 ]; then
    constants="constants: {scan_en: 0}"
fi

# Both clocks are listed. With two clocks the rule against new pulses on
# clocks and clears (control_rule) is off; crossings are judged by signoff.
cat > "$run_dir/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['$cell_lib', '$sram_lib']
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk_pix', 'clk_reg']
control_rule: off
$constants
$hints
budget_wall_s: $wall_s
threads: $threads
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

cd "$run_dir"
status=0
"$eqcheck" --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -E 'Verdict' eqcheck.out || tail -5 eqcheck.out
echo "eqcheck: exit $status, folder $run_dir"
exit $status
