#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# equiv.sh : eqcheck of one level's netlist against its RTL
# ----------------------------------------------------------------------------
set -euo pipefail

level=$1
netlist=$2
stages=$3
out=$4
shift 4
rtl_files=("$@")

root=$(pwd)
tools=$root/tools

# ============================================================================
# Working folder
# ============================================================================
# eqcheck refuses a path through a link and inputs in its working folder, so
# it runs in the resolved folder with every input one folder below.
mkdir -p "$out"
work=$(realpath "$out")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

rtl_paths=()
for file in "${rtl_files[@]}"; do
  rtl_paths+=("$(realpath "$file")")
done

lib_options=()
lib_list=()
for lib in $EQUIV_LIBS; do
  lib=$(realpath "$lib")
  lib_options+=(--lib "$lib")
  lib_list+=("'$lib'")
done

blackbox_options=()
for module in ${EQUIV_BLACKBOXES:-}; do
  blackbox_options+=(--blackbox "$module")
done

# ============================================================================
# Reference and candidate
# ============================================================================
cd "$work"
gatesyn ref --top "$level" "${lib_options[@]}" "${blackbox_options[@]}" \
  --remove-port scan_out --findings in/findings.txt -o in/ref.v \
  "${rtl_paths[@]}" > ref.log 2>&1 || { tail -20 ref.log; exit 1; }

# EQUIV_MERGE_COPIES=1 folds each layout copy of a clock gate into its
# gate, once its inputs are seen to come from the gate's own nets.
merge_options=()
if [ "${EQUIV_MERGE_COPIES:-0}" = 1 ]; then
  merge_options+=(--merge-gate-copies)
fi
python3 "$tools/netlist_copy.py" --top "$level" --remove-port scan_out "${merge_options[@]}" \
  "$root/$netlist" in/net.v
cp -r "$root/$stages" in/stages

# An x of the RTL may take either value wherever the reference holds one
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' in/findings.txt; then
  golden_x=dont_care
  echo "equiv: findings with x values, golden_x set to dont_care:"
  grep -E '^(x|undriven|full_case|parallel_case) ' in/findings.txt | head -20
fi

clock_list=$(for clock in $EQUIV_CLOCKS; do printf "'%s', " "$clock"; done)
sed -e "s|@TOP@|$level|g" \
    -e "s|@LIBS@|$(IFS=,; echo "${lib_list[*]}")|" \
    -e "s|@CLOCKS@|${clock_list%, }|" \
    -e "s|@GOLDEN_X@|$golden_x|" \
    -e "s|@THREADS@|${EQUIV_THREADS:-4}|" \
    -e "s|@WALL_S@|${EQUIV_WALL_S:-1800}|" \
    "$tools/equiv.yaml.in" > job.yaml

# ============================================================================
# Proof
# ============================================================================
# Only exit 0 is a proof: 2 is no answer, which a real fault can also give.
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -E 'Verdict' eqcheck.out || tail -5 eqcheck.out
echo "equiv: $level exit $status ($work)"
exit $status
