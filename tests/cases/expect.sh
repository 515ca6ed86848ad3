# expect NAME STATUS TEXT COMMAND...: the command must pass (exit 0) or fail
# (any other exit) as STATUS says, and its output must hold TEXT
expect() {
  local name=$1 status=$2 text=$3
  shift 3
  local log=$work/$name.log
  "$@" > "$log" 2>&1
  local code=$?
  local verdict
  verdict=$(grep -m1 -- "$text" "$log")
  if [ "$status" = pass ] && [ $code -eq 0 ] && [ -n "$verdict" ]; then
    echo "selftest: $name passes as it must: $verdict"
  elif [ "$status" = fail ] && [ $code -ne 0 ] && [ -n "$verdict" ]; then
    echo "selftest: $name fails as it must: $verdict"
  else
    echo "selftest: $name: expected to $status with '$text', got exit $code: $(tail -n 1 "$log") (log $log)"
    failures=$((failures + 1))
  fi
}

# closing line of a self-test
verdict() {
  if [ "$failures" -ne 0 ]; then
    echo "selftest $1: FAIL ($failures cases went wrong)"
    exit 1
  fi
  echo "selftest $1: PASS"
}
