#!/usr/bin/env bash
set -euo pipefail
netlist=$(realpath -e "$1")

# eqcheck refuses paths through links and inputs beside its job, so it runs in the real folder with inputs one below
work=$(realpath -m "$2")
mkdir -p "$work"
rm -rf "$work/in" "$work/job.yaml" "$work/run.log" "$work/report.json" "$work/eqcheck.log"
mkdir "$work/in"

# reference from the RTL, without the outputs that scan stitching drives
libs=()
listed=""
for lib in $EQUIV_LIBS; do
  lib=$(realpath -e "$lib")
  libs+=(--lib "$lib")
  listed+="${listed:+, }'$lib'"
done
params=()
for param in $EQUIV_PARAMS; do
  params+=(-G "$param")
done
removed=()
for port in $EQUIV_UNCOMPARED; do
  removed+=(--remove-port "$port")
done
$SYNTH ref --top "$EQUIV_TOP" "${params[@]}" "${libs[@]}" "${removed[@]}" --threads "$EQUIV_THREADS" \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" $EQUIV_FILES > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; exit 1; }

# stages of synthesis, which guide the search
[ -f "$EQUIV_STAGES/hints.lec" ] || { echo "equivalence: no stages of synthesis in $EQUIV_STAGES"; exit 1; }
cp -r "$EQUIV_STAGES" "$work/in/stages"

# netlist copy with the same outputs turned into wires
cp "$netlist" "$work/in/net.v"
for port in $EQUIV_UNCOMPARED; do
  awk -v port="$port" '
    /^module / { header = 1 }
    header && $0 ~ "^[ \t]*" port ",[ \t]*$" { dropped++; next }
    header && /\);/ { header = 0 }
    $0 ~ "^[ \t]*output[ \t]+(\\[[^]]*\\][ \t]*)?" port "[ \t]*;" { sub(/output/, "wire"); declared++ }
    { print }
    END { exit !(dropped == 1 && declared == 1) }
  ' "$work/in/net.v" > "$work/in/net.v.new" || { echo "equivalence: output $port not found in $netlist"; exit 1; }
  mv "$work/in/net.v.new" "$work/in/net.v"
done

# job file
sed -e "s|@TOP@|$EQUIV_TOP|" -e "s|@LIBS@|$listed|" -e "s|@CLOCKS@|${EQUIV_CLOCKS// /, }|" \
  -e "s|@THREADS@|$EQUIV_THREADS|" -e "s|@BUDGET_S@|$EQUIV_BUDGET_S|" "$EQUIV_JOB" > "$work/job.yaml"

# only exit 0 passes, because a real difference can also end as no answer (exit 2)
start=$SECONDS
status=0
(cd "$work" && $EQUIV_RUN job.yaml) > "$work/run.log" 2>&1 || status=$?
grep -h "diagnosis:\|Verdict:" "$work/run.log" | sed 's/^\[[^]]*\] \[[a-z]*\] \[[a-z]*\] //' | tail -8 \
  || tail -5 "$work/run.log"
echo "equivalence: $netlist against the RTL, exit $status after $((SECONDS - start)) s (log $work/run.log)"
[ "$status" -eq 0 ] && grep -q "Verdict: EQUIVALENT (exit 0)" "$work/run.log"
