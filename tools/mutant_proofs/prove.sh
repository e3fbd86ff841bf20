#!/bin/bash
# One mutant proof: patch a copy of the RTL, synthesize it, compare it with the reference from reset.
# Arguments: mutant number, patch, reference folder, work folder. Exit status is eqcheck's.
set -u
number=$1
patch=$2
reference=$3
work=$4

rm -rf "$work"
mkdir -p "$work/source" "$work/synth" "$work/proof/in"
cp -r rtl "$work/source/"
(cd "$work/source" && patch --quiet -p1) < "$patch" || { echo "mutant $number: the patch does not apply"; exit 3; }

# SYNTHESIS
files=""
for file in $RTL_FILES; do
  files="$files $work/source/$file"
done
start=$(date +%s)
DESIGN_TOP=$DESIGN SYNTH_DIR=$work/synth PLATFORM_DIR=$PLATFORM_DIR SRAM_VIEWS=$SRAM_VIEWS \
  SYNTH_THREADS=$MUTANT_THREADS UNPACK_SOURCES=$UNPACK_SOURCES RTL_FILES="$files" DONT_USE_CELLS="$DONT_USE_CELLS" \
  taskset -c $MUTANT_CPUS gatesyn tools/synth.tcl > "$work/synth/synth.log" 2>&1 \
  || { tail -20 "$work/synth/synth.log"; echo "mutant $number: synthesis failed"; exit 3; }
synthesized=$(date +%s)

# PROOF
# eqcheck refuses links and inputs in its working folder, so it runs in the real folder.
cp "$reference/reference.v" "$reference/reference.v.boxes" "$work/proof/in/"
cp "$work/synth/$DESIGN.synth.v" "$work/proof/in/netlist.v"
sed -e "s|@TOP@|$DESIGN|" -e "s|@LIBERTY@|$MUTANT_LIBERTY|" -e "s|@THREADS@|$MUTANT_THREADS|" \
  -e "s|@WALL_S@|$MUTANT_WALL_S|" tools/mutant_proofs/job.yaml > "$work/proof/job.yaml"
cd "$(realpath "$work/proof")"
taskset -c $MUTANT_CPUS eqcheck --config job.yaml > eqcheck.out 2>&1
status=$?
finished=$(date +%s)
grep -h -E "Verdict|Found difference for|diagnosis" eqcheck.out | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //'
echo "mutant $number: exit $status, synthesis $((synthesized - start)) s, proof $((finished - synthesized)) s"
exit $status
