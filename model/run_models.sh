#!/bin/sh
# Build and run the Murphi models of the protocol (Rumur, Debian package rumur)
set -u

model_dir=$(cd "$(dirname "$0")" && pwd)
build_dir=${BUILD_DIR:-$model_dir/../build/model}
threads=${MODEL_THREADS:-4}
time_limit=${MODEL_TIME_LIMIT:-600}
mkdir -p "$build_dir"

cp "$model_dir/csc_messages.m" "$model_dir/csc_pipeline.m" "$build_dir/"

# Pipeline variant NAME with the given constants set, as NAME=VALUE pairs
variant() {
  name=$1
  shift
  cp "$model_dir/csc_pipeline.m" "$build_dir/$name.m"
  for setting in "$@"; do
    constant=${setting%%=*}
    value=${setting#*=}
    sed -e "s/^  $constant: [0-9]*;/  $constant: $value;/" "$build_dir/$name.m" >"$build_dir/$name.tmp"
    mv "$build_dir/$name.tmp" "$build_dir/$name.m"
    if ! grep -q "^  $constant: $value;" "$build_dir/$name.m"; then
      echo "FAIL $name: $constant not found in csc_pipeline.m"
      exit 1
    fi
  done
}

# The pipeline also runs with the early release of a request whose Q1
# compare finds its line missing, and then with the Q0 join of a lookup
# as well, without and with the Q2 compare
variant csc_pipeline_early EARLY_RELEASE=1
variant csc_pipeline_q0join EARLY_RELEASE=1 Q0_JOIN=1
variant csc_pipeline_q2join EARLY_RELEASE=1 Q0_JOIN=2

status=0
for name in csc_messages csc_pipeline csc_pipeline_early csc_pipeline_q0join csc_pipeline_q2join; do
  log=$build_dir/$name.log

  # Generate and compile the verifier
  if ! rumur --quiet --threads "$threads" --deadlock-detection stuttering \
      --output "$build_dir/$name.c" "$build_dir/$name.m"; then
    echo "FAIL $name: rumur could not generate the verifier"
    status=1
    continue
  fi
  if ! cc -O2 -mcx16 -o "$build_dir/$name" "$build_dir/$name.c" -lpthread 2>"$build_dir/$name.cc.log"; then
    echo "FAIL $name: the verifier does not compile, see $build_dir/$name.cc.log"
    status=1
    continue
  fi

  # Run it; an error, a crash or the time limit all fail
  start=$(date +%s)
  timeout "$time_limit" "$build_dir/$name" >"$log" 2>&1
  code=$?
  seconds=$(( $(date +%s) - start ))
  explored=$(grep -E '^[[:space:]]+[0-9]+ states, [0-9]+ rules fired' "$log" | tail -n 1 | sed -e 's/^[[:space:]]*//' -e 's/ in [0-9]*s.$//')
  if [ "$code" -eq 0 ] && grep -q 'No error found' "$log"; then
    echo "PASS $name: $explored (${seconds} s)"
  elif [ "$code" -eq 124 ]; then
    echo "FAIL $name: not finished within ${time_limit} s"
    status=1
  else
    echo "FAIL $name: $(grep -A 2 'error trace for the error' "$log" | sed -n 3p | sed 's/^[[:space:]]*//'), trace in $log"
    status=1
  fi
done

exit $status
