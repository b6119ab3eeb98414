# Step runner of the CI and sign-off scripts

# Each step keeps its log in $log_dir and leaves its outcome in a file there,
# so that steps in lanes side by side count in one summary
rm -f "$log_dir"/*.result "$log_dir/steps.list"
touch "$log_dir/steps.list"

# Run one step with its own log and record the outcome
step() {
  local name=$1
  shift
  local log=$log_dir/$name.log
  local start=$SECONDS
  echo "$name" >> "$log_dir/steps.list"
  echo "$prefix: $name: $*"
  if "$@" >"$log" 2>&1; then
    echo "passed $((SECONDS - start))" > "$log_dir/$name.result"
    echo "$prefix: $name passed in $((SECONDS - start)) s"
  else
    echo "failed $((SECONDS - start))" > "$log_dir/$name.result"
    echo "$prefix: $name FAILED in $((SECONDS - start)) s"
  fi
}

# Run each lane, a function of steps, in the background and wait for all
side_by_side() {
  local lane
  local lanes=()
  for lane in "$@"; do
    "$lane" &
    lanes+=($!)
  done
  wait "${lanes[@]}"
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

# Print each step's time, the end of each failed log and the counts, and
# fail on any failed or unfinished step
summary() {
  local name outcome seconds
  local passed=0
  local failed=0
  local failures=()
  echo "$prefix: step times"
  while read -r name; do
    if [ -s "$log_dir/$name.result" ]; then
      read -r outcome seconds < "$log_dir/$name.result"
    else
      outcome=unfinished
      seconds=-
    fi
    printf "%s:   %-20s %-10s %6s s\n" "$prefix" "$name" "$outcome" "$seconds"
    if [ "$outcome" = passed ]; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      failures+=("$name")
    fi
  done < "$log_dir/steps.list"
  for name in "${failures[@]}"; do
    echo "$prefix: last lines of $log_dir/$name.log:"
    tail -30 "$log_dir/$name.log"
  done
  echo "$prefix: wall time $SECONDS s"
  echo "$prefix: failed steps: ${failures[*]:-none}"
  echo "$prefix: $passed passed, $failed failed"
  [ "$failed" -eq 0 ]
}
