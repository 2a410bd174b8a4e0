#!/usr/bin/env bash
# ============================================================
# equiv.sh : eqcheck of a level's last netlist against its RTL
# ============================================================

set -euo pipefail

# With --fault the netlist gets one gate of another function, and the run
# passes only if eqcheck finds the difference (exit 1).
fault=0
if [ "$1" = "--fault" ]; then
  fault=1
  shift
fi

level=$1
netlist=$2
files=$3
clocks=$4
constants=$5
boxes=${6:-}

# An ECO level proves the top module of the level it patches.
case $level in
  gdec_eco*) top=gdec ;;
  *)         top=$level ;;
esac

threads=${EQUIV_THREADS:-4}
budget=${EQUIV_BUDGET_S:-600}
memory=${EQUIV_MEMORY_GB:-8}

platform=$FLOW_HOME/platforms/asap7/lib/NLDM

# The checker refuses paths through links and inputs in its working folder,
# so it works in the real build folder with its inputs one folder below.
work=$(realpath build)/$level/equiv
[ "$fault" = 1 ] && work=${work}_fault
rm -rf "$work"
mkdir -p "$work/in"

# ------------------------------------------------------------
# Libraries, as synthesis read them
# ------------------------------------------------------------

libs=()
for flavour in LVT SLVT; do
  for group in SEQ INVBUF SIMPLE AO OA; do
    libs+=("$(ls "$platform"/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib* | sort | tail -1)")
  done
done
libs+=("$platform/fakeregfile_64x64.lib" "$platform/fakeregfile_128x64.lib")

# ------------------------------------------------------------
# Reference
# ------------------------------------------------------------

# The scan outputs are left out of both designs, because the RTL ties them
# low and the netlist drives them from the chains.
words=()
for lib in "${libs[@]}"; do
  words+=(--lib "$lib")
done
for box in $boxes; do
  words+=(--blackbox "$box")
done
gatesyn ref --top "$top" "${words[@]}" --remove-port scan_out \
  -o "$work/in/ref.v" --findings "$work/in/findings.txt" $(cat "$files") > "$work/ref.log" 2>&1

# ------------------------------------------------------------
# Netlist
# ------------------------------------------------------------

# Fill and tap cells have no pins and no function. They are taken out here
# so that the checker can be told to guess nothing.
python3 - "$netlist" "$work/in/net.v" "$fault" <<'EOF'
import re, sys
source, target, fault = sys.argv[1], sys.argv[2], sys.argv[3] == "1"
text = open(source).read()

header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in header[1].split(",") if port.strip() != "scan_out"]
text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
text = re.sub(r"\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;", r"wire \1scan_out;", text, count=1)

text, empty = re.subn(r"^\s*(?!module\b)\S+\s+\S+\s*\(\s*\)\s*;\n", "", text, flags=re.M)
print(f"{empty} instances without pins taken out")

if fault:
    gate = re.search(r"^(\s*)AND2x2_(ASAP7_75t_\w+)(\s+)(\S+)", text, re.M)
    if gate is None:
        sys.exit("no AND2x2 gate to change")
    text = text[:gate.start()] + f"{gate[1]}OR2x2_{gate[2]}{gate[3]}{gate[4]}" + text[gate.end():]
    print(f"gate {gate[4]} changed from AND2x2_{gate[2]} to OR2x2_{gate[2]}")

open(target, "w").write(text)
EOF

cp -r "build/$level/stages" "$work/in/stages"

# ------------------------------------------------------------
# Job
# ------------------------------------------------------------

# Mode replace claims that every power-up of the netlist behaves as some
# power-up of the RTL, so it needs no reset sequence. Scan is compared in
# functional mode only.
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: [$(IFS=,; echo "${libs[*]}")]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "no_guess: true"
  echo "clock: [$(echo $clocks | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")]"
  [ "$(echo $clocks | wc -w)" -gt 1 ] && echo "control_rule: off"
  echo "constants: {$constants}"
  echo "hints: ['in/stages']"
  echo "threads: $threads"
  echo "budget_wall_s: $budget"
  echo "budget_rss_gb: $memory"
  echo "report_json: report.json"
} > "$work/job.yaml"

# ------------------------------------------------------------
# Check
# ------------------------------------------------------------

cd "$work"
status=0
eqcheck --config job.yaml > equiv.log 2>&1 || status=$?

grep -h 'Found difference for\|Verdict:' equiv.log || echo "$level: no verdict, see $work/equiv.log"
python3 - <<'EOF' || true
import json
resources = json.load(open("report.json"))["resources"]
print(f"wall {resources['wall_s']:.0f} s, peak {resources['peak_rss_mb']} MB")
EOF

# Only a proof passes, and with --fault only a difference
if [ "$fault" = 1 ]; then
  [ "$status" = 1 ]
else
  [ "$status" = 0 ]
fi
