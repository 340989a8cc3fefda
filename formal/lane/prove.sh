#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# prove.sh : one lane proof against a patched copy of the RTL
# ----------------------------------------------------------------------------
# usage: formal/lane/prove.sh [--expect-fail] PROOF PATCH OUT
# PROOF is a .sby file of formal/lane without its extension, PATCH a mutation
# of rtl/ and OUT the run folder, which is emptied first. Run it from the
# repository root. A time-out, an undecided proof or an error fails both
# ways; --expect-fail passes only on a failed assertion. PROOF_SOURCE names
# the copy whose rtl/ and tb/cells/ are read, the repository root if unset.
set -euo pipefail

expect=pass
if [[ ${1:-} == --expect-fail ]]; then
  expect=fail
  shift
fi
if [[ $# -ne 3 ]]; then
  sed -n 5,11p "$0" | sed 's/^# //' >&2
  exit 2
fi
proof=$1
patch_file=$2
out=$3
timeout_s=${PROOF_TIMEOUT_S:-150}
source=${PROOF_SOURCE:-.}
here=formal/lane

# lane RTL without the package, which both copies share
modules=(dpd_blend dpd_clock_divider dpd_clock_gate dpd_clock_mux dpd_complex_mult
         dpd_envelope dpd_gain_ram dpd_kernel_switch dpd_lane dpd_link_output
         dpd_link_phase dpd_sample_line dpd_tap_sum)

for file in "$here/$proof.sby" "$patch_file"; do
  [[ -f $file ]] || { echo "prove: $file not found" >&2; exit 2; }
done

rm -rf "$out"
mkdir -p "$out/tree/rtl"
cp "$source/rtl/dpd_pkg.sv" "$source/tb/cells/asap7_cells.sv" "$here"/*.sv "$here"/*.f "$here/$proof.sby" "$out/"
for module in "${modules[@]}"; do
  cp "$source/rtl/$module.sv" "$out/"
  cp "$source/rtl/$module.sv" "$out/tree/rtl/"
done

# The copy's own defines, such as revision 3.0's launch hold, go on every
# read line of the proof.
if [[ -n ${PROOF_DEFINES:-} ]]; then
  sed -i "s/read_slang /read_slang $PROOF_DEFINES /" "$out/$proof.sby"
fi

# The patch must apply exactly, so a stale patch stops the run.
patch --batch --fuzz=0 --quiet -d "$out/tree" -p1 < "$patch_file"
changed=0
for module in "${modules[@]}"; do
  cmp -s "$source/rtl/$module.sv" "$out/tree/rtl/$module.sv" || changed=1
done
if (( changed == 0 )); then
  echo "prove: $patch_file changes nothing" >&2
  exit 2
fi

# Every module of the mutated copy takes the suffix _mutant.
rename=()
for module in "${modules[@]}"; do
  rename+=(-e "s/\\b$module\\b/${module}_mutant/g")
done
for module in "${modules[@]}"; do
  sed "${rename[@]}" "$out/tree/rtl/$module.sv" > "$out/${module}_mutant.sv"
done

status=0
# The proof takes no job slots from a make that calls it, and runs its
# tasks two at a time: under a make of several jobs, a second task waited
# for another job of that make to end, and the wait counted into the
# time-out (567 s of a 575 s CI step).
(cd "$out" && env -u MAKEFLAGS -u MFLAGS timeout "$timeout_s" sby -j 2 -f "$proof.sby" > sby.log 2>&1) || status=$?
tasks=$(sed -n '/^\[tasks\]/,/^\[/p' "$here/$proof.sby" | grep -cE '^[a-z_]+$' || true)
(( tasks > 0 )) || tasks=1
verdicts=$(grep -oE 'DONE \((PASS|FAIL|UNKNOWN|TIMEOUT|ERROR)' "$out/sby.log" | sed 's/DONE (//' || true)
passed=$(grep -c PASS <<< "$verdicts" || true)
failed=$(grep -c FAIL <<< "$verdicts" || true)
ended=$(grep -c . <<< "$verdicts" || true)
echo "prove: $proof with $(basename "$patch_file"): $passed of $tasks tasks passed, $failed failed, exit $status"

if [[ $expect == pass ]]; then
  (( status == 0 && ended == tasks && passed == tasks ))
else
  (( ended == tasks && failed > 0 && passed + failed == tasks )) && grep -q 'Assert failed' "$out/sby.log"
fi
