#!/usr/bin/env bash
# ---------------------------------------------------------------------
# induction.sh  Induction proof of a mutant's claim on its unit
# ---------------------------------------------------------------------

# Usage: induction.sh FOLDER SOURCES CLAIM HARNESS SCOPE
# SOURCES lists the design's files and the scope's, one a line. CLAIM is
# bound into the scope module SCOPE, and HARNESS drives it. Prints one
# verdict line and exits 0 only when the claim is proved by k-induction
# and every cover of the claim is reached.
set -u

folder=$1 sources=$2 claim=$3 harness=$4 scope=$5
root=$(cd "$(dirname "$0")/../.." && pwd)
mkdir -p "$folder"
folder=$(cd "$folder" && pwd)

for file in "$sources" "$claim" "$harness"; do
  if [[ ! -f $file ]]; then
    echo "failed, no file $file"
    exit 3
  fi
done

# Design, scope, clock gate model and claim in one elaboration. The
# design's own assertions are taken out, because they judge the inputs
# from power-up on, before the first reset.
files=$(while read -r file; do realpath "$file"; done < "$sources" | tr '\n' ' ')
files="$files $root/tests/scan/icg_model.v $(realpath "$claim")"
cat > "$folder/claim.sby" <<SBY
[tasks]
prove
cover

[options]
prove: mode prove
cover: mode cover
depth 40
multiclock on

[engines]
smtbmc yices

[script]
read_slang $files --top $scope
read_verilog -formal $(realpath "$harness")
chformal -remove t:\$check a:src=*/$(basename "$claim"):* %d
prove: chformal -remove -cover
prep -top $(basename "$harness" .v)
SBY

# The prover takes its job count from make's flags when it finds them, and
# with one job its two tasks waited on each other for good. It runs with
# a count of its own instead.
(cd "$folder" && env -u MAKEFLAGS -u MFLAGS timeout 1800 sby -j 2 -f claim.sby > sby.log 2>&1)
status=$?

for task in prove cover; do
  grep -h "summary:\|DONE" "$folder/claim_$task/logfile.txt" 2>/dev/null | sed 's/^SBY [0-9:]* //' |
    grep -v "Elapsed"
done
if [[ $status -eq 0 ]] && grep -q "successful proof by k-induction" "$folder/claim_prove/logfile.txt" &&
   grep -q "DONE (PASS" "$folder/claim_cover/logfile.txt"; then
  echo "proved by induction, every cover reached"
  exit 0
fi
echo "not proved (exit $status), see $folder/sby.log"
exit 1
