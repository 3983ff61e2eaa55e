#!/bin/sh
# Choice outputs of the final cac_vote against the base one; called by tools/tools.mk.
set -eu

run_dir=$1 wall_s=$2 cell_lib=$3
golden_vote=$4 golden_gate=$5 revised_vote=$6 revised_gate=$7
gatesyn=${GATESYN:-gatesyn}
eqcheck=${EQCHECK:-eqcheck}
threads=${THREADS:-4}

# The exit status is eqcheck's own for the comparison of the two revisions, and
# 6 for anything that stops the run before it, the proof of the netlist included.
stop() {
    echo "vote-proof: $*" >&2
    exit 6
}

# inputs
case $wall_s in
    '' | *[!0-9]* | 0) stop "the time budget is $wall_s, not a number of seconds" ;;
esac
for file in "$cell_lib" "$golden_vote" "$golden_gate" "$revised_vote" "$revised_gate"; do
    [ -f "$file" ] || stop "no file $file"
done
for tool in "$gatesyn" "$eqcheck" python3 timeout; do
    command -v "$tool" > /dev/null || stop "no program $tool"
done
golden_vote=$(realpath "$golden_vote")
golden_gate=$(realpath "$golden_gate")
revised_vote=$(realpath "$revised_vote")
revised_gate=$(realpath "$revised_gate")

run_dir=$(realpath -m "$run_dir")
rm -rf "$run_dir"
mkdir -p "$run_dir/in"

# references
"$gatesyn" ref --top cac_vote --lib "$cell_lib" --threads "$threads" \
    --findings "$run_dir/in/golden_findings.txt" -o "$run_dir/in/golden.v" \
    "$golden_vote" "$golden_gate" > "$run_dir/golden.log" 2>&1 || {
    tail -20 "$run_dir/golden.log"; stop "no reference of the base"; }

"$gatesyn" ref --top cac_vote --lib "$cell_lib" --threads "$threads" \
    --remove-port confidence --remove-port edge_flag \
    --findings "$run_dir/in/revised_findings.txt" -o "$run_dir/in/revised.v" \
    "$revised_vote" "$revised_gate" > "$run_dir/revised.log" 2>&1 || {
    tail -20 "$run_dir/revised.log"; stop "no reference of the final revision"; }

# netlist of the final revision
# eqcheck takes word-level cells on the golden side only, so two references
# cannot be compared. The final revision is synthesized, the netlist proven
# against the final RTL, and the base RTL then proven against the same netlist.
cat > "$run_dir/synthesis.tcl" <<EOF
read_liberty {$cell_lib}
read_rtl -top cac_vote {$revised_vote} {$revised_gate}
set_thread_count $threads
set_reset_inputs rst_n
set_register_policy keep
set_design_rules -same_polarity
remove_ports {confidence edge_flag}
synthesize -stages {$run_dir/in/stages}
write_netlist {$run_dir/in/netlist.v}
EOF
"$gatesyn" "$run_dir/synthesis.tcl" > "$run_dir/synthesis.log" 2>&1 || {
    tail -20 "$run_dir/synthesis.log"; stop "synthesis of the final revision failed"; }

# score_edge only fed edge_flag, so the netlist keeps it as a port that nothing
# reads. eqcheck refuses a port that the golden lacks: take it off a copy.
python3 - "$run_dir/in/netlist.v" "$run_dir/in/netlist_choice.v" score_edge <<'EOF' || stop "score_edge left on the netlist"
import re
import sys

source, target, port = sys.argv[1:]
text = open(source).read()
name = re.escape(port)
if len(re.findall(r"\b%s\b" % name, text)) != 2:
    sys.exit(f"{port} is more than a port and its declaration in {source}")
text, listed = re.subn(r",\s*%s\b" % name, "", text, count=1)
text, declared = re.subn(r"^[ \t]*input\s+%s\s*;\n" % name, "", text, count=1, flags=re.M)
if (listed, declared) != (1, 1):
    sys.exit(f"{port} is no plain input of {source}")
open(target, "w").write(text)
EOF

# jobs
write_job() {
    cat > "$run_dir/$1.yaml" <<EOF
input_paths:
  - ['in/$2.v', 'in/$2.v.boxes']
  - ['in/$3.v', 'in/$2.v.boxes']
verilog_design1_top: 'cac_vote'
verilog_design2_top: 'cac_vote'
liberty_files: ['$cell_lib']
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
$4
budget_wall_s: $wall_s
threads: $threads
report_json: '$1.json'
log_file: '$1.log'
trace_vcd: '$1.vcd'
EOF
}

write_job netlist revised netlist "hints: ['in/stages']"
write_job revisions golden netlist_choice ""

# eqcheck keeps to budget_wall_s by itself; the time-out is for a run that hangs.
prove() {
    status=0
    (cd "$run_dir" && timeout $((wall_s + 300)) "$eqcheck" --config "$1.yaml" > "$1.out" 2>&1) || status=$?
    verdict=$(grep -o 'Verdict: .*' "$run_dir/$1.out" | tail -1) || true
    echo "vote-proof: $2: ${verdict:-no verdict, exit $status}"
    if [ $status = 0 ]; then
        case $verdict in
            "Verdict: EQUIVALENT (exit 0)"*) ;;
            *) status=5 ;;
        esac
    fi
}

# final netlist against final RTL
prove netlist "final netlist against final RTL"
if [ $status != 0 ]; then
    tail -20 "$run_dir/netlist.out"
    stop "the netlist of the final revision is not proven, see $run_dir/netlist.out"
fi

# base against final
prove revisions "base RTL against final netlist, choice_0 and choice_1"
if [ $status = 1 ]; then
    python3 -c 'import json, sys; print("vote-proof: difference:", json.load(open(sys.argv[1]))["why"])' \
        "$run_dir/revisions.json" || true
    echo "vote-proof: waves in $run_dir/revisions.vcd"
fi
echo "vote-proof: exit $status, folder $run_dir"
exit $status
