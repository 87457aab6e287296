# steps of scripts/ci.sh and scripts/signoff.sh, sourced by both with $logs set
# Each step leaves its log and a result file in $logs. A step may run in the background, so the
# order of the summary is kept in a file rather than in a variable.

mkdir -p "$logs"
rm -f "$logs"/*.result
: > "$logs/steps"

# the reason of an own check's row in signoff/pending, whose key is the step name (no colon)
listed_reason() {
  awk -v key="$1" '$1 == key { $1 = ""; sub(/^[ \t]+/, ""); print; found = 1 } END { exit !found }' signoff/pending
}

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "$name" >> "$logs/steps"
  echo "$(date -u +%H:%M:%S) start $name"
  if "$@" > "$logs/$name.log" 2>&1; then
    echo "pass $((SECONDS - start))" > "$logs/$name.result"
  else
    echo "fail $((SECONDS - start))" > "$logs/$name.result"
  fi
  echo "$(date -u +%H:%M:%S) $(cut -d' ' -f1 "$logs/$name.result") $name"
}

# a step that can't run because a step before it failed counts as failed
not_run() {
  local name=$1
  echo "$name" >> "$logs/steps"
  echo "not run, since $2 failed" > "$logs/$name.log"
  echo "fail 0" > "$logs/$name.result"
  echo "$(date -u +%H:%M:%S) skip $name, since $2 failed"
}

passed() {
  [ "$(cut -d' ' -f1 "$logs/$1.result" 2>/dev/null)" = pass ]
}

# a step, only if the step it needs has passed
after() {
  local needed=$1
  shift
  if passed "$needed"; then
    step "$@"
  else
    not_run "$1" "$needed"
  fi
}

# one line a step; fails on a failed step that signoff/pending does not list under the step's
# name, on a listed step that passes, whose row has to be removed, and on a listed step whose log
# lacks the line 'ONLY LISTED', by which the step's own check says that the row's figure is all that
# failed
summary() {
  local failed=0 listed=0 passes=0 name result seconds reason verdict
  echo
  while read -r name; do
    read -r result seconds < "$logs/$name.result"
    verdict=$(grep -h '^SIGNOFF ' "$logs/$name.log" 2>/dev/null | tail -n 1 | cut -d' ' -f1,2)
    if [ "$result" = pass ]; then
      if reason=$(listed_reason "$name"); then
        failed=$((failed + 1))
        echo "FAIL  $name ($seconds s): passes, but signoff/pending still lists it"
      else
        passes=$((passes + 1))
        echo "PASS  $name ($seconds s)${verdict:+, $verdict}"
      fi
    elif reason=$(listed_reason "$name") && grep -q '^ONLY LISTED' "$logs/$name.log"; then
      listed=$((listed + 1))
      echo "MISS  $name ($seconds s), listed: $reason"
    elif reason=$(listed_reason "$name"); then
      failed=$((failed + 1))
      echo "FAIL  $name ($seconds s): fails beyond the figure that signoff/pending lists, log in $logs/$name.log"
      tail -n 12 "$logs/$name.log" | sed 's/^/      /'
    else
      failed=$((failed + 1))
      echo "FAIL  $name ($seconds s)${verdict:+, $verdict}, log in $logs/$name.log"
      tail -n 12 "$logs/$name.log" | sed 's/^/      /'
    fi
  done < "$logs/steps"
  echo
  echo "$passes passed, $listed listed misses, $failed failed"
  listed_misses=$listed
  [ "$failed" -eq 0 ]
}
