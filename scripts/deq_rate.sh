#!/usr/bin/env bash
# ============================================================================
# deq_rate.sh : dequeue rate under spread traffic, RTL bench
# ============================================================================

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${DEQ_RATE_OUT:-$root/build/checks/deq_rate}
seed=${DEQ_RATE_SEED:-1}
limit=${DEQ_RATE_TIMEOUT:-3600}
jobs=${THREADS:-4}

fail() {
  echo "deq_rate: FAIL $*" >&2
  exit 1
}

for tool in verilator make timeout python3; do
  command -v $tool > /dev/null || fail "missing tool $tool"
done

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

# The sources and the bench come from design.json, as the sign-off bench
# takes them. Verilator puts the bench's sequencing into one file of about
# 60 MB, which is compiled without optimization to keep the build to a few
# minutes.
mapfile -t sources < <(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
for name in design["files"] + design["bench"]["files"]:
    print(name)
' "$root/design.json") || fail "design.json not read"
[[ ${#sources[@]} -gt 0 ]] || fail "design.json names no sources"
models=("$root"/sim/fakeregfile_*.v)
[[ ${#models[@]} -eq 3 && -f ${models[0]} ]] || fail "missing macro models in sim/"

rm -rf "$out"
mkdir -p "$out"
cd "$root" || fail "no project root"
if ! timeout "$limit" verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --cc --main --exe --prefix Vbench --top-module pcp_tb -o bench \
    --x-initial unique --x-assign unique --output-groups "$jobs" --output-split-cfuncs 1000 \
    --Mdir "$out/obj" -Itb -Irtl "${models[@]}" "${sources[@]}" > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  fail "verilator did not build the bench (log $out/build.log)"
fi
if ! timeout "$limit" make -s -C "$out/obj" -f Vbench.mk -j "$jobs" OPT_FAST=-O0 OPT_GLOBAL=-O1 OBJCACHE= \
    >> "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  fail "the bench did not compile (log $out/build.log)"
fi

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

timeout "$limit" "$out/obj/bench" +test=deq_rate +seed="$seed" +period_ns=0.909 > "$out/run.log" 2>&1
status=$?
grep -E "dequeue rate|BENCH|deq[01]_ready refused" "$out/run.log"
if [[ $status -eq 124 ]]; then
  fail "the run timed out after $limit s (log $out/run.log)"
fi
if ! grep -qx "BENCH PASS" "$out/run.log" || grep -q "BENCH FAIL" "$out/run.log"; then
  fail "the dequeue ports refused requests that no fast request explains (log $out/run.log)"
fi
echo "deq_rate: PASS both forms, both ports, seed $seed"
