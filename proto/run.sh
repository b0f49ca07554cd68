#!/usr/bin/env bash
set -u

cd "$(dirname "$0")/.."
build=build/proto
cases=tests/cases/proto/variants.txt
threads=4
limit=300
mkdir -p "$build"

if ! command -v rumur >/dev/null; then
  if [ "$(id -u)" = 0 ]; then
    apt-get install -y rumur >"$build/install.log" 2>&1
  fi
fi
if ! command -v rumur >/dev/null; then
  echo "FAIL rumur is not installed (apt-get install -y rumur)"
  exit 1
fi

failures=0

# Writes the model with the given switches set to true and builds its verifier.
build_model() {
  local model=$1 name=$2
  shift 2
  local source="$build/$name.m"
  cp "proto/$model.m" "$source"
  for switch in "$@"; do
    if ! grep -q "^  $switch: false;" "$source"; then
      echo "FAIL $name: no switch $switch in proto/$model.m"
      return 1
    fi
    sed -i "s/^  $switch: false;/  $switch: true;/" "$source"
  done
  rumur --threads "$threads" --deadlock-detection stuck --output "$build/$name.c" "$source" \
    >"$build/$name.rumur.log" 2>&1 || { echo "FAIL $name: rumur, see $build/$name.rumur.log"; return 1; }
  cc -std=c11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread \
    >"$build/$name.cc.log" 2>&1 || { echo "FAIL $name: cc, see $build/$name.cc.log"; return 1; }
}

# Runs a verifier under the time limit and leaves its exit code in $status.
check_model() {
  local name=$1
  local start=$SECONDS
  timeout "$limit" "$build/$name" >"$build/$name.log" 2>&1
  status=$?
  elapsed=$((SECONDS - start))
  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$build/$name.log" | tail -n 1)
}

# DESIGN

run_design() {
  local model=$1 name=$2
  shift 2
  build_model "$model" "$name" "$@" || { failures=$((failures + 1)); return; }
  check_model "$name"
  if [ "$status" = 124 ]; then
    echo "FAIL $name: still running after $limit s, cut the model down"
  elif [ "$status" != 0 ]; then
    echo "FAIL $name: exit $status, see $build/$name.log"
  elif ! grep -q "No error found" "$build/$name.log" || [ -z "$states" ]; then
    echo "FAIL $name: no verdict in $build/$name.log"
  else
    echo "PASS $name: $states states in $elapsed s"
    return
  fi
  failures=$((failures + 1))
}

run_design cleaner_messages messages
run_design cleaner_pipeline pipeline_bitmap
run_design cleaner_pipeline pipeline_swap SWAP_SIDE

# BAD VARIANTS

run_variant() {
  local expected=$1 model=$2
  shift 2
  local name="${model}_$(IFS=_; echo "$*" | tr 'A-Z' 'a-z')"
  build_model "$model" "$name" "$@" || { failures=$((failures + 1)); return; }
  check_model "$name"
  if [ "$status" = 1 ] && grep -q "error(s) found" "$build/$name.log" \
     && grep -qF "$expected" "$build/$name.log"; then
    echo "PASS $name fails as expected: $expected ($states states)"
    return
  fi
  echo "FAIL $name: expected '$expected', got exit $status, see $build/$name.log"
  failures=$((failures + 1))
}

if [ "${1:-}" != --design-only ]; then
  while IFS=: read -r head expected; do
    [ -z "$head" ] && continue
    read -r -a words <<<"$head"
    run_variant "${expected# }" "${words[@]}"
  done <"$cases"
fi

if [ "$failures" != 0 ]; then
  echo "FAIL $failures model run(s)"
  exit 1
fi
echo "PASS every model run"
