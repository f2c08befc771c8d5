#!/usr/bin/env bash
# ==============================================================
# run.sh
# Build and run the Murphi protocol models
# ==============================================================
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=$root/build/model
threads=4
limit=300

mode=models
if [[ $# -gt 0 ]]; then
  case $1 in
    --broken) mode=broken ;;
    *) echo "usage: $0 [--broken]" >&2; exit 2 ;;
  esac
fi

for tool in rumur cc timeout; do
  command -v "$tool" > /dev/null || { echo "FAIL: $tool not found" >&2; exit 1; }
done

mkdir -p "$out"
failed=0
summary=()

# Copy a model with some constants set, e.g. variant link_messages.m name HOLD=3
variant() {
  local source=$1 name=$2 setting key value
  shift 2
  cp "$here/$source" "$out/$name.m"
  for setting in "$@"; do
    key=${setting%%=*}
    value=${setting#*=}
    sed -i -E "s/^(  $key +: )[^;]+;/\1$value;/" "$out/$name.m"
    grep -qE "^  $key +: $value;" "$out/$name.m" \
      || { echo "FAIL: $name has no constant $key" >&2; exit 1; }
  done
}

# Build and run one model. The expected outcome is "pass" or the text of
# the error that the run must report.
check() {
  local name=$1 expect=$2 deadlock=$3 count=${4:-$threads}
  local log=$out/$name.log verdict found states seconds
  local start end status=0

  rumur --deadlock-detection "$deadlock" --threads "$count" \
    -o "$out/$name.c" "$out/$name.m" > "$out/$name.rumur.log" 2>&1 \
    || { echo "FAIL: rumur could not translate $name" >&2; failed=1; return; }
  cc -O2 -mcx16 -pthread -o "$out/$name" "$out/$name.c" \
    || { echo "FAIL: $name did not compile" >&2; failed=1; return; }

  start=$(date +%s)
  timeout "$limit" "$out/$name" > "$log" 2>&1 || status=$?
  end=$(date +%s)

  found=$(awk '/error trace for the error:/ { getline; getline; sub(/^[ \t]+/, ""); print; exit }' "$log")
  [[ -n $found ]] || found=$(grep -m 1 -E 'violated|not hit' "$log" | sed -E 's/^[ \t]+//' || true)
  states=$(sed -nE 's/^[ \t]*([0-9]+) states, .*/\1/p' "$log" | tail -n 1)
  seconds=$((end - start))

  if [[ $status -eq 124 ]]; then
    verdict="FAIL (over ${limit} s)"
  elif [[ $expect == pass ]]; then
    if [[ $status -eq 0 ]] && grep -q "No error found" "$log"; then
      verdict=pass
    else
      verdict="FAIL (${found:-exit $status})"
    fi
  elif [[ $status -ne 0 && $found == *"$expect"* ]]; then
    verdict="pass (found: $found)"
  else
    verdict="FAIL (expected: $expect, found: ${found:-none})"
  fi

  [[ $verdict == pass* ]] || failed=1
  summary+=("$(printf '%-24s %12s %8s  %s' "$name" "${states:-?}" "$seconds" "$verdict")")
  echo "$name: $verdict"
}

if [[ $mode == models ]]; then

  # ------------------------------------------------------------
  # Message model, normal operation
  # ------------------------------------------------------------

  variant link_messages.m window_hold2 HOLD=2 WRITES=3 LOG_SIZE=2 DIFF_MIN=0 DIFF_MAX=1
  check window_hold2 pass stuck

  variant link_messages.m beyond_hold2 HOLD=2 WRITES=2 LOG_SIZE=2 DIFF_MAX=6 OPPOSITE=true
  check beyond_hold2 deadlock stuck 1

  variant link_messages.m window_hold3 HOLD=3 WRITES=2 LOG_SIZE=3 DIFF_MIN=0 DIFF_MAX=2
  check window_hold3 pass stuck

  variant link_messages.m beyond_hold3 HOLD=3 WRITES=3 LOG_SIZE=3 DIFF_MAX=6 OPPOSITE=true
  check beyond_hold3 deadlock stuck 1

  # ------------------------------------------------------------
  # Message model, resets and freeze
  # ------------------------------------------------------------

  reset=(WRITES=1 LOG_SIZE=1 DIFF_MIN=0 DIFF_MAX=0 RESETS=1 FREEZES=1 IDLE_PAIRS=true)

  variant link_messages.m reset_proposed "${reset[@]}" QUIET_TIME=false LOW_FIRST=false
  check reset_proposed "credit beyond the hold buffer size" stuck 1

  variant link_messages.m reset_low_first "${reset[@]}" QUIET_TIME=false LOW_FIRST=true
  check reset_low_first "confirmation of a record not captured" stuck 1

  variant link_messages.m reset_quiet "${reset[@]}" QUIET_TIME=true LOW_FIRST=false
  check reset_quiet pass stuck

  # ------------------------------------------------------------
  # Compare and retire pipeline model
  # ------------------------------------------------------------

  variant compare_retire.m pipeline_striped LOG_SIZE=2 BANKS=2
  check pipeline_striped pass stuttering

  variant compare_retire.m pipeline_one_bank LOG_SIZE=1 BANKS=1
  check pipeline_one_bank pass stuttering

else

  # ------------------------------------------------------------
  # Broken copies, each must fail
  # ------------------------------------------------------------

  variant link_messages.m broken_release HOLD=2 WRITES=2 LOG_SIZE=2 DIFF_MIN=0 DIFF_MAX=1
  sed -i 's/^      & soc\[s\].released\[m\] < soc\[s\].confirmed\[m\]$//' "$out/broken_release.m"
  grep -q 'released\[m\] < soc\[s\].confirmed' "$out/broken_release.m" \
    && { echo "FAIL: release rule was not broken" >&2; exit 2; }
  check broken_release pass stuck

  variant compare_retire.m broken_compare LOG_SIZE=2 BANKS=2
  sed -i 's/compareNext\[m\] < captured\[m\];$/compareNext[m] <= captured[m] \& compareNext[m] < WRITES;/' \
    "$out/broken_compare.m"
  grep -q 'compareNext\[m\] <= captured\[m\] &' "$out/broken_compare.m" \
    || { echo "FAIL: compare rule was not broken" >&2; exit 2; }
  check broken_compare pass stuttering

fi

echo
printf '%-24s %12s %8s  %s\n' run states seconds result
printf '%s\n' "${summary[@]}"

if [[ $failed -ne 0 ]]; then
  echo "MODEL FAIL"
  exit 1
fi
echo "MODEL PASS"
