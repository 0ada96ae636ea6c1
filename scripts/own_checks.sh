#!/usr/bin/env bash
# ============================================================================
# own_checks.sh : run the project's own checks, one key each
# ============================================================================

set -uo pipefail

if [[ $# -lt 2 ]]; then
  echo "usage: own_checks.sh LOG_DIR KEY=\"MAKE ARGUMENTS\" ..." >&2
  exit 2
fi
out=$1
shift
make=${MAKE:-make}
limit=${OWN_CHECK_TIMEOUT:-7200}

# make -n passes its dry run on, so only the commands are listed.
if [[ " ${MAKEFLAGS:-}" =~ ^\ [a-zA-Z]*n ]]; then
  for entry in "$@"; do
    echo "$make --no-print-directory --keep-going ${entry#*=}"
  done
  exit 0
fi

mkdir -p "$out"
summary=$out/summary.txt
rm -f "$summary"

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Every key runs, whatever the ones before it gave. A key that times out
# fails like any other.
failed=0
for entry in "$@"; do
  key=${entry%%=*}
  arguments=${entry#*=}
  if [[ -z $key || $key == "$entry" || -z $arguments ]]; then
    echo "own_checks: cannot read '$entry'" >&2
    exit 2
  fi

  start=$(date +%s)
  # shellcheck disable=SC2086
  timeout "$limit" $make --no-print-directory --keep-going $arguments > "$out/$key.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))

  if [[ $status -eq 0 ]]; then
    result=PASS
    note=$(grep -m1 -E "PASS|SLVT \(|% at the floorplan" "$out/$key.log")
  elif [[ $status -eq 124 ]]; then
    result=FAIL
    note="time-out after $limit s"
  else
    result=FAIL
    # A key's log begins with its check refusing a bad input; the note is
    # taken from what follows the last such refusal, and make's own error
    # lines are left out.
    after=$(grep -n "as it must" "$out/$key.log" | tail -1 | cut -d: -f1)
    note=$(tail -n +$(( ${after:-0} + 1 )) "$out/$key.log" | grep -v '^make\[' |
      grep -i "fail\|error\|miss\|missing\|no rule" | head -1)
    [[ -n $note ]] || note=$(grep -v '^\s*$' "$out/$key.log" | tail -1)
  fi
  [[ $result == PASS ]] || failed=$(( failed + 1 ))
  printf '%-15s %-4s %6d s  %s\n' "$key" "$result" "$seconds" "${note:0:110}" | tee -a "$summary"
done

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if [[ $failed -ne 0 ]]; then
  echo "own checks: FAIL $failed of $# keys, logs in $out" | tee -a "$summary"
  exit 1
fi
echo "own checks: PASS $# keys, logs in $out" | tee -a "$summary"
