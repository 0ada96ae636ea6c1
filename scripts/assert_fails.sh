#!/usr/bin/env bash
# ============================================================================
# assert_fails.sh : RTL overflow assertions against forced overflows
# ============================================================================

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:-$root/build/tests/assert}
status=0

command -v iverilog > /dev/null && command -v vvp > /dev/null || {
  echo "assert_fails: FAIL missing tool iverilog or vvp"
  exit 1
}
mkdir -p "$out"

# bench, module and models, capacity, message of the assertion
run_case() {
  local name=$1 capacity=$2 message=$3
  shift 3
  local bench=$root/tests/cases/$name.v

  if ! iverilog -g2012 -o "$out/$name.vvp" -s "$name" "$bench" "$@" > "$out/$name.build.log" 2>&1; then
    cat "$out/$name.build.log"
    echo "assert_fails: FAIL $name does not build"
    status=1
    return
  fi

  # At capacity the assertion must stay silent.
  timeout 60 vvp -n "$out/$name.vvp" +count=$capacity > "$out/$name.full.log" 2>&1
  if grep -q "ERROR" "$out/$name.full.log" || ! grep -q "^pushed\|^closed" "$out/$name.full.log"; then
    cat "$out/$name.full.log"
    echo "assert_fails: FAIL $name at its capacity of $capacity"
    status=1
    return
  fi

  # One more must fire it, exactly once.
  timeout 60 vvp -n "$out/$name.vvp" +count=$((capacity + 1)) > "$out/$name.over.log" 2>&1
  local fired
  fired=$(grep -c "ERROR: .*$message" "$out/$name.over.log")
  if [[ $fired -ne 1 ]]; then
    cat "$out/$name.over.log"
    echo "assert_fails: FAIL $name fired $fired times past its capacity of $capacity"
    status=1
    return
  fi
  echo "assert_fails: $name fired on entry $((capacity + 1)): $(grep -m1 "ERROR" "$out/$name.over.log")"
}

run_case assert_wq_overflow_tb 32 "push into a full write queue" \
  "$root/rtl/pcp_wq.v" "$root/rtl/pcp_rf2p.v" "$root/rtl/pcp_icg.v" "$root/sim/fakeregfile_32x46.v"
run_case assert_buffer_overflow_tb 8 "slot write into a full slot-write buffer" \
  "$root/rtl/pcp_pft.v" "$root/rtl/pcp_rf2p.v" "$root/rtl/pcp_icg.v" "$root/sim/fakeregfile_64x64.v"

if [[ $status -eq 0 ]]; then
  echo "assert_fails: both overflow assertions fired on their forced overflow"
fi
exit $status
