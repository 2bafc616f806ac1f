#!/bin/sh

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(dirname "$here")
build="$root/build/model"
threads=4
limit=300
failures=0
passes=0

mkdir -p "$build/mutants"

if ! command -v rumur >/dev/null 2>&1; then
  echo "model: rumur is not installed (apt-get install rumur)"
  exit 1
fi

fail() {
  echo "FAIL $1: $2"
  failures=$((failures + 1))
}

# BUILD AND RUN

# verify SOURCE NAME: generate, compile and run one verifier, log in $build/NAME.log
verify() {
  verify_source=$1
  verify_name=$2
  log="$build/$verify_name.log"
  rumur --threads "$threads" --deadlock-detection off --colour off \
    --output "$build/$verify_name.c" "$verify_source" >"$build/$verify_name.rumur.log" 2>&1 || return 2
  cc -O2 -mcx16 -o "$build/$verify_name" "$build/$verify_name.c" -lpthread \
    >"$build/$verify_name.cc.log" 2>&1 || return 2
  start=$(date +%s)
  timeout "$limit" "$build/$verify_name" >"$log" 2>&1
  status=$?
  end=$(date +%s)
  seconds=$((end - start))
  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, \([0-9]*\) rules fired.*/\1 states, \2 rules/p' "$log")
  return $status
}

# first_error NAME: the first error message of a failed run
first_error() {
  sed -n '/error trace for the error:/{n;n;p;q}' "$build/$1.log" | sed 's/^[[:space:]]*//'
}

# MODELS

for model in handle_messages refcount_pipeline; do
  verify "$here/$model.m" "$model"
  status=$?
  if [ $status -eq 124 ]; then
    fail "$model" "ran past $limit s"
  elif [ $status -eq 2 ]; then
    fail "$model" "did not build, see $build/$model.rumur.log and $model.cc.log"
  elif [ $status -ne 0 ] || ! grep -q "No error found" "$build/$model.log"; then
    fail "$model" "$(first_error "$model")"
  else
    echo "PASS $model: ${states:-no state count}, $seconds s"
    passes=$((passes + 1))
  fi
done

# MUTANTS

# mutant NAME MODEL EXPECTED SED-ARGS...: the changed model must fail with EXPECTED
mutant() {
  name=$1
  model=$2
  expected=$3
  shift 3
  copy="$build/mutants/$name.m"
  sed "$@" "$here/$model.m" >"$copy"
  if cmp -s "$copy" "$here/$model.m"; then
    fail "$name" "mutation did not apply"
    return
  fi
  verify "$copy" "mutants/$name"
  status=$?
  message=$(first_error "mutants/$name")
  if [ $status -eq 124 ] || [ $status -eq 2 ]; then
    fail "$name" "mutant did not run to an error (status $status)"
  elif [ $status -eq 0 ]; then
    fail "$name" "mutant passed"
  elif ! echo "$message" | grep -q -- "$expected"; then
    fail "$name" "unexpected error: $message"
  else
    echo "PASS $name: fails as expected ($expected), $seconds s"
    passes=$((passes + 1))
  fi
}

# busy cleared in the cycle of free_valid rather than one cycle later
mutant busy_clear_early refcount_pipeline "descriptor for a busy handle accepted" \
  -e 's/busy_clear := now_free_delayed;/busy_clear := now_free;/'

# ingress check against the counted flag
mutant check_uses_counted refcount_pipeline "descriptor for a busy handle accepted" \
  -e 's/    if now_handle\[h\]\.busy then/    if now_handle[h].counted then/'

# zero found only when a release updates the count
mutant zero_on_release_only refcount_pipeline "settled handle is pending at zero" \
  -e 's/        if next_count = 0 then/        if next_count = 0 \& subtract > 0 then/'

# count path and release path write the count separately, count path wins
mutant count_write_wins refcount_pipeline "settled handle is pending at zero" \
  -e 's/next_count := now_handle\[g\]\.count - subtract;/next_count := now_handle[g].count - (adds ? 0 : subtract);/'

# release decode takes one release per handle and cycle
mutant one_release_per_cycle refcount_pipeline "settled handle is pending at zero" \
  -e 's/subtract := subtract + 1;/subtract := 1;/'

# copy releases its handle at launch instead of when its last beat lands
mutant release_at_launch handle_messages "free while copies are outstanding" \
  -e '/rule "slice launches a copy"/,/^  end;/s/\(reading := slice\[s\]\.handle\[h\]\.reading + 1;\)/\1 slice[s].handle[h].released := slice[s].handle[h].released + 1;/' \
  -e '/rule "last beat of a copy lands"/,/^  end;/{/released := /d}'

# a slice with a zero copy count sends no count
mutant no_zero_count handle_messages "slices out of step\|every handle comes back" \
  -e 's/    push_count(slice\[s\], h, n);/    if n > 0 then push_count(slice[s], h, n); end;/'

echo "$passes passed, $failures failed"
[ $failures -eq 0 ]
