#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh : trace and shift every scan chain of a netlist
# ============================================================================

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
bench=$root/tests/scan/pcp_scan_tb.v
platform=${PLATFORM_DIR:-${FLOW_HOME:-}/platforms/asap7}
limit=${SCAN_TIMEOUT:-3600}
simulator=${SCAN_SIM:-verilator}
jobs=${THREADS:-4}

fail() {
  echo "scan_shift: FAIL $*" >&2
  exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

if [[ ${1:-} == -h || ${1:-} == --help ]]; then
  echo "usage: scan_shift.sh [NETLIST.v | DATABASE.odb], default build/pnr/final.v" >&2
  echo "  results in build/checks/scan/NAME or SCAN_OUT; SCAN_SIM verilator or icarus; SCAN_TIMEOUT" >&2
  exit 2
fi
input=${1:-$root/build/pnr/final.v}
[[ -s $input ]] || fail "missing netlist $input"
name=${SCAN_NAME:-$(basename "$(dirname "$input")")_$(basename "${input%.*}")}

for tool in python3 timeout; do
  command -v $tool > /dev/null || fail "missing tool $tool"
done
[[ -f $bench ]] || fail "missing bench $bench"
models=("$root"/sim/fakeregfile_*.v)
[[ ${#models[@]} -eq 3 && -f ${models[0]} ]] || fail "missing macro models in sim/"

lefs=()
for lef in "$platform"/lef/asap7sc7p5t_28_{R,L,SL}_1x_*.lef "$platform"/lef/fakeregfile_{64x64,128x64,32x46}.lef; do
  [[ -f $lef ]] || fail "missing LEF $lef"
  lefs+=(--lef "$lef")
done

out=${SCAN_OUT:-$root/build/checks/scan/$name}
case $(realpath -m "$input")/ in
  $(realpath -m "$out")/*) fail "the netlist lies inside the output folder $out" ;;
esac
rm -rf "$out"
mkdir -p "$out"

# A database is written out as a netlist without its physical cells.
case $input in
  *.odb)
    command -v openroad > /dev/null || fail "missing tool openroad"
    cat > "$out/write_netlist.tcl" << EOF
read_db {$input}
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [\$lib getMasters] {
    if {[\$master isFiller] || [\$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} {
      lappend physical [\$master getName]
    }
  }
}
write_verilog -remove_cells \$physical {$out/netlist.v}
EOF
    timeout "$limit" openroad -no_init -no_splash -threads 1 -exit "$out/write_netlist.tcl" \
      > "$out/write_netlist.log" 2>&1 || fail "openroad could not write the netlist, log in $out/write_netlist.log"
    [[ -s $out/netlist.v ]] || fail "openroad wrote no netlist"
    ;;
  *)
    cp "$input" "$out/netlist.v" || fail "cannot copy $input"
    ;;
esac
sha256sum "$input" > "$out/netlist.sha"

# ----------------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------------

if ! timeout "$limit" python3 "$root/scripts/scan_chains.py" "$out/netlist.v" "${lefs[@]}" \
       --table "$out/chains.txt" --plusargs "$out/chains.args" > "$out/trace.log" 2>&1; then
  cat "$out/trace.log" >&2
  fail "chain trace of $name"
fi
cat "$out/trace.log"

# ----------------------------------------------------------------------------
# Shift
# ----------------------------------------------------------------------------

# Verilator builds in minutes and shifts in a second. Icarus needs no build
# but takes about half an hour at 30,000 flops.
start=$(date +%s)
mapfile -t plusargs < "$out/chains.args"
case $simulator in
  verilator)
    command -v verilator > /dev/null || fail "missing tool verilator"
    "$root/scripts/sim_cells.sh" verilator "$out/cells.v" || fail "no cell models"
    if ! timeout "$limit" verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
           -Wno-SPECIFYIGN -Wno-MULTIDRIVEN --top-module pcp_scan_tb -j "$jobs" --Mdir "$out/obj" \
           -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0" \
           "$bench" "$out/netlist.v" "${models[@]}" "$out/cells.v" > "$out/compile.log" 2>&1; then
      grep "%Error" "$out/compile.log" | head -20 >&2
      fail "Verilator build failed or timed out, log in $out/compile.log"
    fi
    timeout "$limit" "$out/obj/Vpcp_scan_tb" "${plusargs[@]}" > "$out/sim.log" 2>&1
    status=$?
    ;;
  icarus)
    command -v iverilog > /dev/null && command -v vvp > /dev/null || fail "missing tool iverilog or vvp"
    "$root/scripts/sim_cells.sh" icarus "$out/cells.v" || fail "no cell models"
    printf '+timescale+1ns/1ps\n' > "$out/command.f"
    if ! iverilog -g2012 -c "$out/command.f" -s pcp_scan_tb -o "$out/scan.vvp" \
           "$bench" "$out/netlist.v" "${models[@]}" "$out/cells.v" > "$out/compile.log" 2>&1; then
      grep -v "ifnone with an edge-sensitive path" "$out/compile.log" | head -20 >&2
      fail "compile error, log in $out/compile.log"
    fi
    timeout "$limit" vvp -n "$out/scan.vvp" "${plusargs[@]}" > "$out/sim.log" 2>&1
    status=$?
    ;;
  *)
    fail "unknown simulator $simulator"
    ;;
esac
seconds=$(( $(date +%s) - start ))
if [[ $status -eq 124 ]]; then
  fail "time-out after $limit s, log in $out/sim.log"
fi

# The bench's last verdict must be SCAN PASS, with no miss before it.
grep "^SCAN" "$out/sim.log"
verdict=$(grep "^SCAN \(PASS\|FAIL\)" "$out/sim.log" | tail -1)
if [[ $status -ne 0 ]]; then
  fail "simulator exit status $status, log in $out/sim.log"
fi
if [[ $verdict != SCAN\ PASS* ]] || grep -q "^SCAN \(FAIL\|MISS\)" "$out/sim.log"; then
  fail "$name, log in $out/sim.log"
fi
echo "scan_shift: PASS $name with $simulator in $seconds s"
