#!/usr/bin/env bash
set -u -o pipefail
cd "$(dirname "$0")/.."

# usage: check_views.sh [sign-off configuration] [views dir] [work dir]
config=${1:-signoff/djt.toml}
views=${2:-build/djt/views}
out=${3:-build/checks/views}
mkdir -p "$out"
status=0

fail() {
  echo "check views: FAIL, $1"
  status=1
}

# the files that sign-off judged
signed() {
  python3 -c 'import sys, tomllib; print(tomllib.load(open(sys.argv[1], "rb"))["files"][sys.argv[2]])' "$config" "$1"
}
odb=$(signed odb) && gds=$(signed gds) && synth=$(signed synth) || {
  echo "check views: FAIL, $config names no files.odb, files.gds and files.synth"
  exit 1
}
for file in "$odb" "${odb%.odb}.spef" "$gds" "$synth" "$views/$DESIGN.lef" "$views/$DESIGN.v" "$views/$DESIGN.pins"; do
  [ -f "$file" ] || fail "$file is missing"
done
[ "$status" = 0 ] || exit 1
cmp -s "$gds" "$views/../final.gds" || fail "the GDS view $views/../final.gds is not $gds"
cmp -s "${odb%.odb}.spef" "$views/$DESIGN.spef" || fail "the SPEF view $views/$DESIGN.spef is not ${odb%.odb}.spef"
for mode in $VIEW_MODES; do
  [ -s "$views/${DESIGN}_$mode.sdc" ] || fail "no SDC view for mode $mode"
done

# the block's own timing, then the views as a chip reads them, one corner a session
session() {
  local log=$out/$1_$2.log
  CHECK_STEP=$1 CHECK_CORNER=$2 CHECK_ODB=$odb CHECK_SDC=$SDC_FILE CHECK_VIEWS=$views CHECK_OUT=$out \
    CHECK_LIB=$3 openroad -no_init -exit -threads "$THREADS" scripts/check_views.tcl > "$log" 2>&1
  local result=$?
  if grep -q '^check views' "$log"; then
    grep '^check views' "$log"
  else
    tail -5 "$log"
  fi
  [ "$result" = 0 ] || fail "the $1 session at $2 did not pass, see $log"
}
for corner in $VIEW_CORNERS; do
  lib_override=CHECK_LIB_$corner
  lib=${!lib_override:-$views/${DESIGN}_$corner.lib}
  rm -f "$out/block_$corner.txt"
  session slack "$corner" "$lib"
  session block "$corner" "$lib"
  if [ -f "$out/block_$corner.txt" ]; then
    session views "$corner" "$lib"
  else
    fail "no block figures at $corner"
  fi
done

# GDS against the LEF, and the netlists' ports
klayout -zz -r scripts/check_views.py -rd lef="${CHECK_LEF:-$views/$DESIGN.lef}" -rd gds="${CHECK_GDS:-$gds}" \
  -rd synth="$synth" -rd netlist="$views/$DESIGN.v" > "$out/gds.log" 2>&1
result=$?
if grep -q '^check views' "$out/gds.log"; then
  grep '^check views' "$out/gds.log"
else
  tail -5 "$out/gds.log"
fi
[ "$result" = 0 ] || fail "the GDS read-back did not pass, see $out/gds.log"

if [ "$status" = 0 ]; then
  echo "check views: PASS"
else
  echo "check views: FAIL"
fi
exit $status
