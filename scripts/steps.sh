# Step runner shared by the CI and sign-off scripts: each step runs with its
# own log, and the summary line counts passed and failed steps

passed=0
failed=0
failures=()

# Run one step with its own log in $log_dir and count the outcome
step() {
  local name=$1
  shift
  local log=$log_dir/$name.log
  local start=$SECONDS
  echo "$prefix: $name: $*"
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "$prefix: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "$prefix: $name FAILED in $((SECONDS - start)) s; last lines of $log:"
    tail -30 "$log"
  fi
}

# Stop before any step when a tool is missing
require_tools() {
  local tool
  for tool in "$@"; do
    if ! command -v "$tool" >/dev/null; then
      echo "$prefix: missing tool $tool"
      exit 1
    fi
  done
}

# Print the summary and fail on any failed step
summary() {
  echo "$prefix: failed steps: ${failures[*]:-none}"
  echo "$prefix: $passed passed, $failed failed"
  [ "$failed" -eq 0 ]
}
