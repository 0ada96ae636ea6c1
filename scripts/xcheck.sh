#!/usr/bin/env bash
# ============================================================================
# xcheck.sh : four-state check of control outputs after reset
# ============================================================================

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
bench=$root/tests/xcheck/pcp_xcheck_tb.v
limit=${XCHECK_TIMEOUT:-1800}

fail() {
  echo "xcheck: FAIL $*" >&2
  exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

kind=${1:-}
case $kind in
  rtl)
    rtl_dir=${2:-$root/rtl}
    [[ -d $rtl_dir ]] || fail "missing RTL folder $rtl_dir"
    sources=("$rtl_dir"/*.v)
    [[ -f $rtl_dir/pcp.v ]] || fail "no pcp.v in $rtl_dir"
    name=${XCHECK_NAME:-rtl}
    ;;
  netlist)
    netlist=${2:-}
    [[ -n $netlist ]] || fail "no netlist named"
    [[ -s $netlist ]] || fail "missing netlist $netlist"
    name=${XCHECK_NAME:-$(basename "$(dirname "$netlist")")_$(basename "$netlist" .v)}
    ;;
  *)
    echo "usage: xcheck.sh rtl [RTL_DIR] | netlist NETLIST" >&2
    echo "  results in build/checks/xcheck/NAME or XCHECK_OUT; XCHECK_TIMEOUT in seconds" >&2
    exit 2
    ;;
esac

for tool in iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "missing tool $tool"
done
[[ -f $bench ]] || fail "missing bench $bench"
models=("$root"/sim/fakeregfile_*.v)
[[ ${#models[@]} -eq 3 && -f ${models[0]} ]] || fail "missing macro models in sim/"

out=${XCHECK_OUT:-$root/build/checks/xcheck/$name}
for given in "${netlist:-}" "${rtl_dir:-}"; do
  case $(realpath -m "${given:-/}")/ in
    $(realpath -m "$out")/*) fail "$given lies inside the output folder $out" ;;
  esac
done
rm -rf "$out"
mkdir -p "$out"

# The netlist is copied first, so that a synthesis run that rewrites it
# cannot change it under the compiler.
if [[ $kind == netlist ]]; then
  cp "$netlist" "$out/netlist.v" || fail "cannot copy $netlist"
  sha256sum "$netlist" > "$out/netlist.sha"
  "$root/scripts/sim_cells.sh" icarus "$out/cells.v" || fail "no cell models"
  sources=("$out/netlist.v" "$out/cells.v")
fi

# ----------------------------------------------------------------------------
# Compile and run
# ----------------------------------------------------------------------------

printf '+timescale+1ns/1ps\n' > "$out/command.f"
timeout "$limit" iverilog -g2012 -c "$out/command.f" -s pcp_xcheck_tb -o "$out/xcheck.vvp" \
  "$bench" "${sources[@]}" "${models[@]}" > "$out/compile.log" 2>&1
status=$?
if [[ $status -eq 124 ]]; then
  fail "compile time-out after $limit s"
elif [[ $status -ne 0 ]]; then
  grep -v "ifnone with an edge-sensitive path" "$out/compile.log" | head -20 >&2
  fail "compile error, log in $out/compile.log"
fi

start=$(date +%s)
timeout "$limit" vvp -n "$out/xcheck.vvp" > "$out/sim.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
if [[ $status -eq 124 ]]; then
  fail "simulation time-out after $limit s, log in $out/sim.log"
fi

# The bench's last verdict must be XCHECK PASS, with no miss before it.
grep "^XCHECK" "$out/sim.log"
verdict=$(grep "^XCHECK \(PASS\|FAIL\)" "$out/sim.log" | tail -1)
if [[ $status -ne 0 ]]; then
  fail "simulator exit status $status, log in $out/sim.log"
fi
if [[ $verdict != "XCHECK PASS" ]] || grep -q "^XCHECK \(FAIL\|MISS\)" "$out/sim.log"; then
  fail "$kind $name, log in $out/sim.log"
fi
echo "xcheck: PASS $kind $name in $seconds s"
