#!/bin/bash
# Equivalence of a netlist with the RTL
# usage: eqcheck.sh prove|refute WORK NETLIST REFERENCE STAGES
set -euo pipefail

expect=$1
netlist=$(realpath -e "$3")
reference=$(realpath -e "$4")
stages=$(realpath -e "$5")
threads=${EQ_THREADS:-4}
wall=${EQ_WALL:-1800}
project=$(realpath -e "$(dirname "$0")/..")
export TMPDIR=/tmp

# eqcheck refuses links in a path and inputs in its own folder, so it runs in
# the resolved folder with every input one level below
mkdir -p "$2"
work=$(realpath -e "$2")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log" "$work/run.log" "$work/difference.vcd"
mkdir -p "$work/in"

# copy the reference and a netlist without the scan outputs
echo "equivalence: reference $reference"
cp "$reference" "$work/in/ref.v"
cp "$reference.boxes" "$work/in/ref.v.boxes"
echo "equivalence: netlist $netlist"
python3 "$project/scripts/remove_output_port.py" "$netlist" scan_out "$work/in/net.v"
physical=$(grep -cE '^ *(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]* ' "$work/in/net.v" || true)
echo "equivalence: $physical tap, fill and decap instances in the netlist"

# Write the job. The two clocks need control_rule off, so glitches and
# crossings go unchecked here. The reference holds x where a read can pass an
# array's end, which golden_x: dont_care lets take any value.
libraries=$(for lib in $EQ_LIBS; do printf "'%s', " "$(realpath -e "$lib")"; done)
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'rls_initiator'
verilog_design2_top: 'rls_initiator'
liberty_files: [${libraries%, }]
mode: replace
coarse_cells: true
clock: ['core_clk', 'cfg_clk']
control_rule: off
constants: {scan_en: 0}
golden_x: dont_care
hints: ['$stages']
threads: $threads
budget_wall_s: $wall
report_json: report.json
log_file: eqcheck.log
trace_vcd: difference.vcd
EOF

# run it in the background and report each minute
echo "equivalence: $expect, on $threads threads within $wall s, in $work"
start=$(date +%s)
status=0
(cd "$work" && exec eqcheck --config job.yaml) > "$work/run.log" 2>&1 &
runner=$!
while kill -0 "$runner" 2>/dev/null; do
  sleep 10
  elapsed=$(( $(date +%s) - start ))
  if (( elapsed % 60 < 10 )); then
    echo "equivalence: running, ${elapsed} s"
  fi
done
wait "$runner" || status=$?
elapsed=$(( $(date +%s) - start ))
grep -E 'Verdict|Found difference|why' "$work/run.log" | cut -c1-400 || true
echo "equivalence: exit $status after $elapsed s"

# judge the report against the exit code
python3 - "$expect" "$status" "$physical" "$work" <<'EOF'
import json
import os
import sys

expect, status, physical, work = sys.argv[1], int(sys.argv[2]), int(sys.argv[3]), sys.argv[4]
meaning = {0: "equivalent", 1: "not equivalent", 2: "no answer", 3: "netlist refused",
           4: "job, library or reference refused", 5: "could not run"}
try:
    report = json.load(open(os.path.join(work, "report.json")))
except (OSError, ValueError) as error:
    sys.exit(f"equivalence: FAIL, no readable report ({error}), exit {status} ({meaning.get(status, 'unknown')})")

verdict = report.get("verdict", "")
dropped = report.get("counted", {}).get("instances_dropped", [None, None])
compared = report.get("counted", {})
comparison = report.get("comparison", {})
resources = report.get("resources", {})
print(f"equivalence: verdict {verdict}, {compared.get('outputs_compared')} outputs and "
      f"{compared.get('box_pins_compared')} macro pins compared, registers "
      f"{compared.get('stores')}, instances left out {dropped}, "
      f"{resources.get('wall_s', 0):.0f} s, {resources.get('peak_rss_mb')} MB")
for assumption in report.get("assumes", []):
    print(f"equivalence: assumed {assumption}")

failures = []
if dropped != [0, physical]:
    failures.append(f"instances left out {dropped}, expected [0, {physical}] (taps, fill and decaps alone)")
if expect == "prove":
    if status != 0 or verdict != "EQUIVALENT":
        failures.append(f"exit {status} ({meaning.get(status, 'unknown')}), verdict {verdict or 'none'}")
    if comparison.get("differences_found"):
        failures.append(f"{comparison['differences_found']} differences listed")
else:
    vcd = os.path.join(work, "difference.vcd")
    if status != 1 or verdict != "NOT-EQUIVALENT":
        failures.append(f"exit {status} ({meaning.get(status, 'unknown')}), verdict {verdict or 'none'}, "
                        "where a counterexample was due")
    elif comparison.get("difference_kind") != "refuted" or not comparison.get("differences_found"):
        failures.append(f"no counterexample listed (kind {comparison.get('difference_kind')!r})")
    elif not os.path.exists(vcd) or os.path.getsize(vcd) == 0:
        failures.append("no waveform of the counterexample")
    else:
        print(f"equivalence: counterexample: {report.get('why')}")

for failure in failures:
    print(f"equivalence: FAIL, {failure}")
if failures:
    # what the report gives as the reason, and the room the run had
    print(f"equivalence: reason given: {report.get('why') or 'none'}")
    statvfs = os.statvfs(work)
    print(f"equivalence: {statvfs.f_bavail * statvfs.f_frsize / 2**30:.1f} GB free in {work}, "
          f"{os.statvfs('/tmp').f_bavail * os.statvfs('/tmp').f_frsize / 2**30:.1f} GB in /tmp")
if failures:
    sys.exit(1)
print("equivalence: PASS, " + ("proved equal to the RTL" if expect == "prove" else "the fault was found"))
EOF
