#!/bin/bash
# Equivalence of a netlist of the flow with the RTL, proved twice by eqcheck
# Usage: tools/equiv.sh [--must-differ] OUT NETLIST SYNTHESIS SOURCES...
#   --must-differ  pass only if both proofs end in a difference (exit 1), for a bad netlist
#   OUT            folder for the inputs, the jobs, the logs and the reports (emptied first)
#   NETLIST        the netlist to prove, with its scan chains and clock tree
#   SYNTHESIS      the synthesis folder, with word_reference.v (synthesize -words) and stages/
#   SOURCES        the RTL, in reading order
# The paired proof takes the design as synthesis read it, in word cells, with its flip-flops and
# clock gates under the netlist's instance names. Its job names no mode, so eqcheck pairs every
# register by name and compares register by register from any state.
# The settled proof takes the RTL as gatesyn ref writes it, read apart from the synthesis run, and
# so also covers the bits that the word reference takes on trust (unread, equal or constant ones).
# That reference names its word registers by cell, so nothing pairs by name and the proof frees
# the registers: both designs agree a few clocks after any start.
# Both run with scan_en and test_mode held at 0; scan_out stays compared, since the RTL ties it
# low and the netlist gates it off with test_mode. Six clocks reach the design, so control_rule is
# off. Only exit 0 of eqcheck passes (exit 1 under --must-differ).
set -euo pipefail

expect=0
if [ "${1:-}" = --must-differ ]; then
  expect=1
  shift
fi
out=$1
netlist=$(realpath "$2")
synthesis=$(realpath "$3")
shift 3
sources=()
for file in "$@"; do
  sources+=("$(realpath "$file")")
done
root=$(pwd)

for input in "$synthesis/word_reference.v" "$synthesis/stages/hints.lec"; do
  if [ ! -f "$input" ]; then
    echo "equiv: $input is missing; rerun synthesis"
    exit 1
  fi
done

rm -rf "$out"
mkdir -p "$out/in/lib"
# eqcheck refuses a path through a symbolic link, so it runs in the folder's real path.
out=$(realpath "$out")

# Run-time copies of the slow libraries that synthesis and layout read, unpacked
libraries=$(cd "$root" && echo 'source flow/settings.tcl; puts [concat $liberty_files]' | tclsh)
job_libraries=()
ref_libraries=()
for library in $libraries; do
  name=$(basename "$library" .gz)
  case "$library" in
    *.gz) zcat "$library" > "$out/in/lib/$name" ;;
    *) cp "$library" "$out/in/lib/$name" ;;
  esac
  job_libraries+=("'in/lib/$name'")
  ref_libraries+=(--lib "$out/in/lib/$name")
done
job_libraries=$(IFS=,; echo "${job_libraries[*]}")

# Reference from the RTL
gatesyn ref --threads 4 --top tianguan_ccc "${ref_libraries[@]}" \
  --findings "$out/in/ref.findings" -o "$out/in/ref.v" "${sources[@]}" > "$out/ref.log" 2>&1 \
  || { tail -20 "$out/ref.log"; echo "equiv: the reference was not written"; exit 1; }
if grep -q '^stop' "$out/in/ref.findings"; then
  grep '^stop' "$out/in/ref.findings"
  echo "equiv: the reference was refused"
  exit 1
fi
# The findings that bear on the claim are printed: the checker takes x of the reference as free,
# so the netlist must agree whatever an x holds.
grep -E '^(x|z|undriven|full_case|parallel_case|latch|init) ' "$out/in/ref.findings" || true

cp "$netlist" "$out/in/net.v"
cp "$synthesis/word_reference.v" "$out/in/words.v"
cp -r "$synthesis/stages" "$out/in/stages"

# Settings of both jobs
common="verilog_design1_top: 'tianguan_ccc'
verilog_design2_top: 'tianguan_ccc'
liberty_files: [$job_libraries]
golden_x: free
clock: [core_clk, reg_clk, scan_clk0, scan_clk1, scan_clk2, scan_clk3]
control_rule: off
constants: {scan_en: 0, test_mode: 0}
threads: 4
budget_rss_gb: 16"

cat > "$out/paired.yaml" <<EOF
input_paths:
  - ['in/words.v']
  - ['in/net.v']
$common
registers: paired
coarse_cells: words
budget_wall_s: 1200
report_json: paired.json
log_file: paired.log
EOF

cat > "$out/settled.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
$common
mode: settled
coarse_cells: true
hints: ['in/stages']
budget_wall_s: 3000
report_json: settled.json
log_file: settled.log
EOF

# Both proofs run, also after a failure, so that a bad netlist is seen by each.
cd "$out"
failed=0
for proof in paired settled; do
  status=0
  start=$(date +%s)
  eqcheck --config $proof.yaml > $proof.out 2>&1 || status=$?
  echo "equiv: $proof proof, eqcheck exit $status after $(( $(date +%s) - start )) s"
  grep -E 'Verdict|diagnosis' $proof.out | tail -5 || true
  if [ $proof = paired ] && [ -f paired.json ]; then
    python3 -c 'import json
registers = json.load(open("paired.json")).get("registers") or {}
if "paired" in registers:
    print("equiv: registers and clock gates paired:", registers["paired"], "unpaired:", registers.get("unpaired"))'
  fi
  [ "$status" -eq "$expect" ] || failed=1
done

if [ "$failed" -ne 0 ]; then
  if [ "$expect" -eq 0 ]; then
    echo "equiv: no proof"
  else
    echo "equiv: a proof did not end in a difference"
  fi
  exit 1
fi
if [ "$expect" -eq 0 ]; then
  echo "equiv: pass"
else
  echo "equiv: both proofs found the difference"
fi
