#!/bin/bash
# One eqcheck run of a netlist against the RTL of a design description
set -euo pipefail

# settings from the make include
: "${EQ_NAME:?}" "${EQ_DESIGN:?}" "${EQ_NETLIST:?}" "${EQ_KIND:?}" "${EQ_FOLDER:?}" "${EQ_STAGES:?}" "${EQ_LIBS:?}"
EQ_BOXES=${EQ_BOXES:-}
EQ_BOX_LIBS=${EQ_BOX_LIBS:-}
EQ_FAULT=${EQ_FAULT:-}
EQ_WALL_S=${EQ_WALL_S:-540}
THREADS=${THREADS:-4}
GATESYN=${GATESYN:-gatesyn}
EQCHECK=${EQCHECK:-eqcheck}
tools=$(dirname "$0")

# eqcheck refuses paths through the build link and inputs in its own folder
mkdir -p "$EQ_FOLDER"
work=$(realpath "$EQ_FOLDER")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log" "$work/run.log" "$work/verdict.txt"
mkdir -p "$work/in"

# reference
# The RTL ties scan_out low and the netlist drives it from the chains, so
# the port comes off both sides. Chain wiring, the banks' included, is left
# to the scan report.
lib_options=()
for lib in $EQ_LIBS; do
  lib_options+=(--lib "$lib")
done
box_options=()
for box in $EQ_BOXES; do
  box_options+=(--blackbox "$box")
done
$GATESYN ref --top "$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "$EQ_DESIGN")" \
  "${lib_options[@]}" "${box_options[@]}" --remove-port scan_out --threads "$THREADS" \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" \
  $(python3 "$tools/eqcheck_job.py" files "$EQ_DESIGN") > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; exit 4; }

# netlist copy
python3 "$tools/eqcheck_job.py" netlist "$EQ_NETLIST" "$work/in/net.v" --drop-output scan_out ${EQ_FAULT:+--fault}

# synthesis stages as hints
# Where synthesis read a box's Liberty, the stages name the box without
# defining it, so the check takes the box's pins from the same Liberty.
cp -r "$EQ_STAGES" "$work/in/stages"

python3 "$tools/eqcheck_job.py" job "$work/in/job.yaml" --design "$EQ_DESIGN" \
  --reference in/ref.v --netlist in/net.v --lib $EQ_LIBS --box-lib $EQ_BOX_LIBS --constant scan_en=0 --hints in/stages \
  --threads "$THREADS" --wall "$EQ_WALL_S"

# The wall budget ends the search. The timeout only catches a hang past it.
status=0
(cd "$work" && timeout $((EQ_WALL_S + 60)) $EQCHECK --config in/job.yaml > run.log 2>&1) || status=$?
if [ -f "$work/report.json" ]; then
  python3 "$tools/eqcheck_job.py" verdict "$work/report.json" "$work/verdict.txt" \
    --name "$EQ_NAME" --netlist "$EQ_NETLIST" --kind "$EQ_KIND"
else
  echo "$EQ_NAME: $EQ_NETLIST ($EQ_KIND) no report, exit $status" | tee "$work/verdict.txt"
  tail -5 "$work/run.log"
fi
exit $status
