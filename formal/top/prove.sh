#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# prove.sh : one top-level proof against a mutated copy
# ----------------------------------------------------------------------------
# Usage: formal/top/prove.sh [--expect-fail] PROOF PATCH OUT
#   PROOF  name of a .sby file in formal/top, without the extension
#   PATCH  a mutation of one file of rtl/, kept in tests/cases
#   OUT    run folder, emptied first
# Run from the repository root. The released file and its patched copy sit
# side by side in OUT, the copy's module renamed with the suffix _mutant.
# The exit status is 0 when the proof ends DONE (PASS), or with
# --expect-fail when it ends DONE (FAIL) on a failed assertion. A time-out,
# an undecided proof or an error fails in both cases. PROOF_SOURCE names the
# copy whose rtl/ and tb/cells/ are read, the repository root if unset.
set -euo pipefail

expect=pass
if [[ ${1:-} == --expect-fail ]]; then
  expect=fail
  shift
fi
if [[ $# -ne 3 ]]; then
  sed -n 5,14p "$0" | sed 's/^# \{0,1\}//' >&2
  exit 2
fi
proof=$1
patch_file=$2
out=$3
timeout_s=${PROOF_TIMEOUT_S:-150}
source=${PROOF_SOURCE:-.}
here=formal/top

for file in "$here/$proof.sby" "$patch_file"; do
  [[ -f $file ]] || { echo "prove: $file not found" >&2; exit 2; }
done

# the one RTL file that the patch names
target=$(sed -n 's|^+++ b/\(rtl/[a-z_0-9]*\.sv\).*|\1|p' "$patch_file")
if [[ $(printf '%s\n' "$target" | grep -c .) -ne 1 ]]; then
  echo "prove: $patch_file must change exactly one file of rtl/" >&2
  exit 2
fi
module=$(basename "$target" .sv)
released="$source/$target"
[[ -f $released ]] || { echo "prove: $released not found" >&2; exit 2; }

# the clock gate and its cell stay unrenamed, shared by both copies
rm -rf "$out"
mkdir -p "$out/tree/rtl"
cp "$source/rtl/dpd_pkg.sv" "$source/rtl/dpd_clock_gate.sv" "$source/tb/cells/asap7_cells.sv" \
   "$here"/*.sv "$here/$proof.sby" "$out/"
cp "$released" "$out/"
cp "$released" "$out/tree/rtl/"

# The copy's own defines, such as revision 3.0's launch hold, go on every
# read line of the proof.
if [[ -n ${PROOF_DEFINES:-} ]]; then
  sed -i "s/read_slang /read_slang $PROOF_DEFINES /" "$out/$proof.sby"
fi

# A patch that no longer applies exactly stops the run.
patch --batch --fuzz=0 --quiet -d "$out/tree" -p1 < "$patch_file"
if cmp -s "$released" "$out/tree/$target"; then
  echo "prove: $patch_file changes nothing" >&2
  exit 2
fi
sed "s/\\b$module\\b/${module}_mutant/g" "$out/tree/$target" > "$out/${module}_mutant.sv"

status=0
# The proof takes no job slots from a make that calls it, and runs its
# tasks two at a time: under a make of several jobs, a second task waited
# for another job of that make to end, and the wait counted into the
# time-out (567 s of a 575 s CI step).
(cd "$out" && env -u MAKEFLAGS -u MFLAGS timeout "$timeout_s" sby -j 2 -f "$proof.sby" > sby.log 2>&1) || status=$?
verdict=$(grep -E 'DONE \((PASS|FAIL|UNKNOWN|TIMEOUT|ERROR)' "$out/sby.log" | tail -1 || true)
echo "prove: $proof with $(basename "$patch_file"): ${verdict#*] }"; [[ -n $verdict ]] || echo "prove: no verdict (exit $status)"

if [[ $expect == pass ]]; then
  [[ $verdict == *"DONE (PASS"* ]]
else
  [[ $verdict == *"DONE (FAIL"* ]] && grep -q 'Assert failed' "$out/sby.log"
fi
