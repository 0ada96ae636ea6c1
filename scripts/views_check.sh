#!/bin/sh
# ============================================================================
# views_check.sh : read each hand-off view back in its tool
# ============================================================================

set -u
views=${VIEWS_DIR:-build/views}
top=${TOP:-pcp}
parts=${CHECK_PARTS:-abstract gds flat model func shift}
work=$views/check
report=${CHECK_REPORT:-$views/check.txt}
mkdir -p "$work"
rm -f "$work"/*.log "$report"
export VIEWS_DIR="$views" TOP="$top" CHECK_DIR="$work"

# ----------------------------------------------------------------------------
# Views present
# ----------------------------------------------------------------------------

{
  echo "Read-back of the hand-off views in $views"
  echo
  echo "== views"
} > "$report"
for name in $top.gds $top.lef $top.v ${top}_func.sdc ${top}_shift.sdc \
            ${top}_ss.spef ${top}_tt.spef ${top}_ff.spef ${top}_ss.lib ${top}_tt.lib ${top}_ff.lib; do
  if [ -s "$views/$name" ]; then
    echo "pass view                   $name, $(du -kL "$views/$name" | cut -f1) kB" >> "$report"
  else
    echo "fail view                   $name missing or empty" >> "$report"
  fi
done

# ----------------------------------------------------------------------------
# Parts
# ----------------------------------------------------------------------------

# A part fails on a non-zero exit, a missing 'done', and any warning or error
# of the tool that the part's own capture did not already turn into an item.
for part in $parts; do
  log=$work/$part.log
  case $part in
    abstract)
      CHECK_LEF=$views/$top.lef openroad -no_init -no_splash -exit scripts/views_check_abstract.tcl > "$log" 2>&1 ;;
    gds)
      "${PYTHON_EXE:-python3}" scripts/views_check_gds.py "$views/$top.gds" "$top" > "$log" 2>&1 ;;
    flat|model|func|shift)
      CHECK_PART=$part sta -no_init -no_splash -exit scripts/views_check_timing.tcl > "$log" 2>&1 ;;
    *)
      echo "unknown part $part" > "$log"; false ;;
  esac
  status=$?
  {
    echo
    echo "== $part"
    grep -E "^(pass|fail|figure) " "$log"
    [ $status -eq 0 ] || echo "fail exit                   status $status, see $log"
    grep -q "^done$" "$log" || echo "fail finish                 the part stopped early, see $log"
    grep -E "^\[(WARNING|ERROR)|^(Warning|Error):|Traceback" "$log" | head -3 | sed 's/^/fail message                /'
  } >> "$report"
done

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

failed=$(grep -c "^fail " "$report")
passed=$(grep -c "^pass " "$report")
echo >> "$report"
if [ "$failed" -eq 0 ]; then
  echo "views-check: PASS, $passed items" >> "$report"
else
  echo "views-check: FAIL, $failed of $((failed + passed)) items failed" >> "$report"
fi
cat "$report"
[ "$failed" -eq 0 ]
