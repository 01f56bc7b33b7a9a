#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

# usage: scan_shift.sh [database] [chain list] [work dir]
database=${1:-build/djt/placed.odb}
chain_list=${2:-build/djt/scan_chains.txt}
work=${3:-build/checks/scan_shift}
mkdir -p "$work"

fail() {
  echo "scan shift: FAIL, $1"
  exit 1
}

[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
[ -f "$database" ] || fail "no database $database"
[ -f "$chain_list" ] || fail "no chain list $chain_list"
command -v iverilog > /dev/null || fail "iverilog is not on PATH"

# netlist
# taps and fill have no model and no function, so they are left out
cat > "$work/write_netlist.tcl" << EOF
read_db $database
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [\$lib getMasters] {
    if {[\$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [\$master getName]
    }
  }
}
write_verilog -remove_cells \$physical $work/netlist.v
EOF
openroad -no_init -exit -threads 1 "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
  || fail "openroad could not write the netlist (see $work/write_netlist.log)"

# cell models
# The kit ships RVT models only, so the LVT and SLVT names are made from them. The UDPs are repeated across the
# kit files and are kept once. Clock-to-QN gets 10 ps, because the gated clocks arrive delta cycles after the
# ungated ones in a zero-delay run and would otherwise race the chain.
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell
cat "$stdcell"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$stdcell"/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  | awk '/^primitive/ { name = $2; sub(/\(.*/, "", name); skip = (name in seen); seen[name] = 1 }
         !skip { print }
         /^endprimitive/ { skip = 0 }' \
  | sed 's/buf (QN, int_fwire_IQN);/buf #0.01 (QN, int_fwire_IQN);/' > "$work/cells_R.v"
for flavour in L SL; do
  awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' "$work/cells_R.v" \
    | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" > "$work/cells_$flavour.v"
done
sed '/^ *specify/,/^ *endspecify/d' "$FLOW_HOME/platforms/asap7/verilog/fakeram7_256x32.v" > "$work/fakeram7_256x32.v"

# chain lengths
lengths=$(awk 'NR > 1 { count[$1]++ } END { for (chain in count) printf "+length%d=%d ", chain, count[chain] }' "$chain_list")
[ -n "$lengths" ] || fail "no chains in $chain_list"

iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb \
  tests/cases/scan_shift_tb.sv "$work/netlist.v" "$work"/cells_{R,L,SL}.v "$work/fakeram7_256x32.v" \
  macros/fakeregfile_64x64.v > "$work/compile.log" 2>&1 || { tail -20 "$work/compile.log"; fail "the testbench does not compile"; }

timeout 1200 vvp -n "$work/scan_shift.vvp" $lengths > "$work/simulation.log" 2>&1 || true
grep "^scan shift:" "$work/simulation.log" || true
grep -q "^scan shift: PASS" "$work/simulation.log" || fail "no pass from the simulation (see $work/simulation.log)"
