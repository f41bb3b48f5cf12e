#!/bin/bash
# Equivalence of a netlist of the flow with the RTL, proved by eqcheck
# Usage: tools/equiv.sh OUT NETLIST STAGES SOURCES...
#   OUT      folder for the inputs, the job, the log and the report (emptied first)
#   NETLIST  the netlist to prove, with its scan chains and clock tree
#   STAGES   the synthesis stages (gatesyn -stages), which guide the search
#   SOURCES  the RTL, in reading order
# The reference is the RTL as gatesyn writes it for the checker, with the macros as boxes of their
# Liberty views. Functional mode holds scan_en and test_mode low; scan_out stays compared, since
# the RTL ties it low and the netlist gates it off with test_mode. The reference names its word
# registers by cell rather than by net, so registers are not paired by name: mode settled frees
# them, and the claim is that both designs agree a few clocks after any start. Only exit 0 of
# eqcheck passes.
set -euo pipefail

out=$1
netlist=$(realpath "$2")
stages=$(realpath "$3")
shift 3
sources=()
for file in "$@"; do
  sources+=("$(realpath "$file")")
done
root=$(pwd)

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

# Reference from the RTL
gatesyn ref --top tianguan_ccc "${ref_libraries[@]}" \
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
cp -r "$stages" "$out/in/stages"

cat > "$out/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'tianguan_ccc'
verilog_design2_top: 'tianguan_ccc'
liberty_files: [$(IFS=,; echo "${job_libraries[*]}")]
golden_x: free
mode: settled
coarse_cells: true
clock: [core_clk, reg_clk, scan_clk0, scan_clk1, scan_clk2, scan_clk3]
control_rule: off
constants: {scan_en: 0, test_mode: 0}
hints: ['in/stages']
threads: 8
budget_wall_s: 3000
report_json: report.json
log_file: eqcheck.log
EOF

cd "$out"
status=0
eqcheck --config job.yaml > stdout.txt 2>&1 || status=$?
grep -E 'Verdict|pass|diagnosis' stdout.txt | tail -20 || true
if [ "$status" -ne 0 ]; then
  echo "equiv: eqcheck exit $status, no proof"
  exit 1
fi
echo "equiv: pass"
