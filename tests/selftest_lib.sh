# Selftest helpers, sourced by a selftest that sets work and failures

# Run a check on a bad input: it must fail, and with the expected line.
# expect_failure NAME PATTERN COMMAND [ARGUMENT ...], logged to ${work}/NAME.log
expect_failure() {
  local name=$1 pattern=$2
  shift 2
  local log=${work}/${name}.log
  echo "selftest: ${name}"
  if "$@" > "${log}" 2>&1; then
    echo "selftest: FAIL ${name}: the check passed a bad input; see ${log}"
    failures=$((failures + 1))
  elif ! grep -E "${pattern}" "${log}"; then
    echo "selftest: FAIL ${name}: the check failed without the line '${pattern}'; see ${log}"
    failures=$((failures + 1))
  fi
}

# a derived bad input must differ from its source
must_differ() {
  if cmp -s "$1" "$2"; then
    echo "selftest: FAIL could not derive $2 from $1"
    failures=$((failures + 1))
  fi
}
