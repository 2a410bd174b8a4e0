#!/usr/bin/env bash
# ============================================================
# equiv_release.sh : eqcheck of a gated unit against release 2.0
# ============================================================

set -euo pipefail

# With --fault the netlist gets one gate of another function, and the run
# passes only if eqcheck finds the difference (exit 1).
fault=0
if [ "$1" = "--fault" ]; then
  fault=1
  shift
fi

unit=$1
old_files=$2
new_files=$3
sdc=$4
clocks=$5
constants=$6
boxes=${7:-}
job=${8:-$unit}
parameters=${9:-}

threads=${EQUIV_THREADS:-4}
budget=${EQUIV_BUDGET_S:-600}
memory=${EQUIV_MEMORY_GB:-8}
guess=${EQUIV_NO_GUESS:-true}

platform=$FLOW_HOME/platforms/asap7/lib/NLDM

# The checker refuses paths through links and inputs in its working folder,
# so it works in the real build folder with its inputs one folder below.
work=$(realpath build)/equiv_release/$job
[ "$fault" = 1 ] && work=${work}_fault
rm -rf "$work"
mkdir -p "$work/in" "$work/synth"

# ------------------------------------------------------------
# Libraries, as synthesis reads them
# ------------------------------------------------------------

libs=()
for flavour in LVT SLVT; do
  for group in SEQ INVBUF SIMPLE AO OA; do
    libs+=("$(ls "$platform"/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib* | sort | tail -1)")
  done
done
libs+=("$platform/fakeregfile_64x64.lib" "$platform/fakeregfile_128x64.lib")

words=()
for lib in "${libs[@]}"; do
  words+=(--lib "$lib")
done
for box in $boxes; do
  words+=(--blackbox "$box")
done

# A box that is given parameters goes by a name of their values, in the
# references and the netlist alike. A unit that its parent sets up with
# parameters is proved with that instance's values on its own top.
words+=(--boxes-by-parameters)
settings=(-boxes_by_parameters)
for parameter in $parameters; do
  words+=(-G "$parameter")
  settings+=(-parameter "$parameter")
done

# ------------------------------------------------------------
# References of both releases
# ------------------------------------------------------------

# Release 2.0's sources carry the wiring patch, which gives every boxed unit
# the scan_en pin of release 2.1 and reads it nowhere else.
gatesyn ref --top "$unit" "${words[@]}" -o "$work/in/old.v" \
  --findings "$work/in/old_findings.txt" $(cat "$old_files") > "$work/old_ref.log" 2>&1
gatesyn ref --top "$unit" "${words[@]}" -o "$work/in/new.v" \
  --findings "$work/in/new_findings.txt" $(cat "$new_files") > "$work/new_ref.log" 2>&1

# ------------------------------------------------------------
# Netlist of release 2.1
# ------------------------------------------------------------

# The settings are read ahead of the script, whose own read adds to them
cp "$new_files" "$work/synth/files.txt"
SYNTH_TOP=$unit SYNTH_FILES=$work/synth/files.txt SYNTH_SDC=$sdc SYNTH_OUT=$work/synth \
  SYNTH_BLACKBOXES="$boxes" SYNTH_MACROS="fakeregfile_64x64 fakeregfile_128x64" \
  SYNTH_THREADS=$threads SYNTH_SDC_DIR=/opt/signoff \
  gatesyn -e "read_rtl ${settings[*]}" "source tools/synth.tcl" > "$work/synth/synth.log" 2>&1

python3 - "$work/synth/synth.v" "$work/in/net.v" "$fault" <<'EOF'
import re, sys
source, target, fault = sys.argv[1], sys.argv[2], sys.argv[3] == "1"
text = open(source).read()
if fault:
    gate = re.search(r"^(\s*)AND2x2_(ASAP7_75t_\w+)(\s+)(\S+)", text, re.M)
    if gate is None:
        sys.exit("no AND2x2 gate to change")
    text = text[:gate.start()] + f"{gate[1]}OR2x2_{gate[2]}{gate[3]}{gate[4]}" + text[gate.end():]
    print(f"gate {gate[4]} changed from AND2x2_{gate[2]} to OR2x2_{gate[2]}")
open(target, "w").write(text)
EOF

cp -r "$work/synth/stages" "$work/in/stages"

# ------------------------------------------------------------
# Jobs
# ------------------------------------------------------------

# The netlist is proved against both references. Against release 2.0 a
# clock gate stands in place of a hold multiplexer, and the hints of the
# netlist's own synthesis name release 2.1's registers, so they are given
# to the second job alone.
job() {
  local reference=$1
  local hints=$2
  echo "input_paths:"
  echo "  - ['in/$reference.v', 'in/$reference.v.boxes']"
  echo "  - ['in/net.v', 'in/$reference.v.boxes']"
  echo "verilog_design1_top: '$unit'"
  echo "verilog_design2_top: '$unit'"
  echo "liberty_files: [$(IFS=,; echo "${libs[*]}")]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "no_guess: $guess"
  echo "clock: [$(echo $clocks | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")]"
  [ "$(echo $clocks | wc -w)" -gt 1 ] && echo "control_rule: off"
  echo "constants: {$constants}"
  [ "$hints" = 1 ] && echo "hints: ['in/stages']"
  echo "threads: $threads"
  echo "budget_wall_s: $budget"
  echo "budget_rss_gb: $memory"
  echo "report_json: report_$reference.json"
}

job old 0 > "$work/old.yaml"
job new 1 > "$work/new.yaml"

# ------------------------------------------------------------
# Check
# ------------------------------------------------------------

cd "$work"
failed=0
for reference in old new; do
  status=0
  eqcheck --config $reference.yaml > equiv_$reference.log 2>&1 || status=$?
  echo "$job against $reference RTL: exit $status"
  grep -h 'Found difference for\|Verdict:' equiv_$reference.log | sort -u || echo "$job: no verdict, see $work/equiv_$reference.log"

  # Only a proof passes, and with --fault only a difference
  if [ "$fault" = 1 ]; then
    [ "$status" = 1 ] || failed=1
  else
    [ "$status" = 0 ] || failed=1
  fi
done
exit $failed
