#!/usr/bin/env bash
# ============================================================
# equiv.sh : eqcheck of a level's last netlist against its RTL
# ============================================================

set -euo pipefail

level=$1
netlist=$2
files=$3
clocks=$4
resets=$5
constants=$6
boxes=${7:-}

platform=$FLOW_HOME/platforms/asap7/lib/NLDM

# The checker refuses paths through links and inputs in its working folder,
# so it works in the real build folder with its inputs one folder below.
work=$(realpath build)/$level/equiv
rm -rf "$work"
mkdir -p "$work/in"

# Libraries, as synthesis read them
libs=()
for flavour in LVT SLVT; do
  for group in SEQ INVBUF SIMPLE AO OA; do
    libs+=("$(ls "$platform"/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib* | sort | tail -1)")
  done
done
libs+=("$platform/fakeregfile_64x64.lib" "$platform/fakeregfile_128x64.lib")

# Reference
# The scan outputs are left out of both designs, because the RTL ties them
# low and the netlist drives them from the chains.
words=()
for lib in "${libs[@]}"; do
  words+=(--lib "$lib")
done
for box in $boxes; do
  words+=(--blackbox "$box")
done
gatesyn ref --top "$level" "${words[@]}" --remove-port scan_out \
  -o "$work/in/ref.v" --findings "$work/in/findings.txt" $(cat "$files") > "$work/ref.log" 2>&1

python3 - "$netlist" "$work/in/net.v" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in header[1].split(",") if port.strip() != "scan_out"]
text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
text = re.sub(r"\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;", r"wire \1scan_out;", text, count=1)
open(sys.argv[2], "w").write(text)
EOF
cp -r "build/$level/stages" "$work/in/stages"

# Job
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$level'"
  echo "verilog_design2_top: '$level'"
  echo "liberty_files: [$(IFS=,; echo "${libs[*]}")]"
  echo "mode: reset"
  echo "reset: {$resets}"
  echo "reset_cycles: 8"
  echo "unset_registers: coupled"
  echo "registers: free"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: [$(echo $clocks | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")]"
  echo "constants: {$constants}"
  echo "hints: ['in/stages']"
  echo "budget_wall_s: 3600"
  echo "threads: ${EQUIV_THREADS:-8}"
  [ "$(echo $clocks | wc -w)" -gt 1 ] && echo "control_rule: off"
  true
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml > equiv.log 2>&1
