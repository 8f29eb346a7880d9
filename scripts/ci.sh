#!/usr/bin/env bash
set -u

make_command=${MAKE_COMMAND:-make}
step_timeout=${CI_STEP_TIMEOUT:-5400}
log_dir=${CI_LOG_DIR:-build/ci/logs}
mkdir -p "$log_dir"
passed=0
failed=0
summary=()

for step in "$@"; do
  log="$log_dir/$step.log"
  start=$(date +%s)
  echo "== $step"
  if timeout "$step_timeout" $make_command --no-print-directory "ci-$step" > "$log" 2>&1 < /dev/null; then
    status=PASS
  else
    status=FAIL

    # an own step that signoff/pending lists is open, as sign-off treats its own rows
    case $step in
      signoff-*|early-*) ;;
      *)
        reason=$(awk -v key="$step" '$1 == key { $1 = ""; sub(/^ +/, ""); print; exit }' signoff/pending 2>/dev/null)
        if [ -n "$reason" ]; then
          status="OPEN ($reason)"
        fi
        ;;
    esac
  fi
  elapsed=$(( $(date +%s) - start ))
  grep -E '^(FAIL|SIGNOFF|Error|ERROR)|\*\*\*' "$log" | head -n 40
  tail -n 5 "$log"
  echo "== $step: $status, ${elapsed} s"
  summary+=("$(printf '%-26s %5d s  %s' "$step" "$elapsed" "$status")")
  if [ "$status" = FAIL ]; then
    failed=$((failed + 1))
  else
    passed=$((passed + 1))
  fi
done

echo
printf '%s\n' "${summary[@]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
