#!/bin/bash
# Equivalence of a mutated level with its RTL
# Usage: tools/mutant_equivalence.sh LEVEL SED_FILE OUT_FOLDER [THREADS] [BUDGET_S]
# The mutant comes from SED_FILE applied to a copy of rtl/. It is synthesized with synth.tcl and
# proved against a reference of the unchanged RTL, from reset, as the level's own netlist is.
set -euo pipefail

level=$1
mutation=$2
out=$(realpath -m "$3")
threads=${4:-2}
budget=${5:-2400}
echo "mutant_equivalence: $level with $mutation in $out"

# Mutate a copy of the RTL
rm -rf "$out"
mkdir -p "$out/rtl" "$out/inputs"
for source in rtl/*.sv; do
  sed -f "$mutation" "$source" > "$out/$source"
done
if diff -rq rtl "$out/rtl" > /dev/null; then
  echo "mutant_equivalence: $mutation changed nothing"
  exit 1
fi

# Synthesize the mutant
sed "s/^set_thread_count .*/set_thread_count $threads/" tools/synth.tcl > "$out/synth.tcl"
gatesyn "$out/synth.tcl" "$level" "$out/mutant" "$out/rtl" "constraints/$level.sdc" > "$out/synth.log" 2>&1 \
  || { tail -20 "$out/synth.log"; exit 1; }

# Write the reference from the unchanged RTL
libraries=$(sed -n "s/^liberty_files: \[\(.*\)\]$/\1/p" "$out/mutant/equiv/job.yaml" | tr -d "'," )
sources="rtl/acm_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/acm_pkg.sv$')"
gatesyn ref --top "$level" $(printf -- '--lib %s ' $libraries) -o "$out/inputs/reference.v" \
  --findings "$out/inputs/reference.findings" $sources > "$out/reference.log" 2>&1 \
  || { tail -20 "$out/reference.log"; exit 1; }

# Prove the mutant's netlist against it
# The checker wants its inputs one folder below the one it runs in.
cp "$out/mutant/equiv/netlist.v" "$out/inputs/mutant.v"
cp -r "$out/mutant/equiv/stages" "$out/inputs/stages"
sed -e "s|equiv/reference.v|inputs/reference.v|g" -e "s|equiv/netlist.v|inputs/mutant.v|" \
  -e "s|'equiv/stages'|'inputs/stages'|" -e "s/^threads: .*/threads: $threads/" \
  -e "s/^budget_wall_s: .*/budget_wall_s: $budget/" "$out/mutant/equiv/job.yaml" > "$out/job.yaml"
cd "$out"
status=0
eqcheck --config job.yaml > equiv.log 2>&1 || status=$?
tail -1 equiv.log
echo "mutant_equivalence: eqcheck exit $status"
exit $status
