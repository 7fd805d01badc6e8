#!/usr/bin/env bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
build=${MODEL_BUILD:-$here/../build/model}
threads=${MODEL_THREADS:-4}
mkdir -p "$build"

if ! command -v rumur >/dev/null; then
  echo "rumur not found (Debian package rumur)" >&2
  exit 1
fi

runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
  runs=(
    messages
    slice_pipe
    slice_pipe:ROWS=2
    composer_pipe
    composer_pipe:ROOTS=5,STASH=1
  )
fi

passed=0
failed=0
summary=""
for run in "${runs[@]}"; do
  name=${run%%:*}
  label=$name
  source=$here/$name.m

  # other sizes are made by rewriting constants in a copy
  if [ "$run" != "$name" ]; then
    label=$name-$(echo "${run#*:}" | tr -d '=' | tr ',' '-')
    source=$build/$label.m
    cp "$here/$name.m" "$source"
    for setting in $(echo "${run#*:}" | tr ',' ' '); do
      constant=${setting%%=*}
      if ! grep -q "^  $constant: " "$source"; then
        echo "$name.m has no constant $constant" >&2
        exit 1
      fi
      sed -i "s/^  $constant: .*;/  $constant: ${setting#*=};/" "$source"
    done
  fi

  log=$build/$label.log
  rumur --threads "$threads" --output "$build/$label.c" "$source" >"$log" 2>&1 &&
    cc -std=c11 -O2 -mcx16 -o "$build/$label" "$build/$label.c" -lpthread >>"$log" 2>&1
  status=$?

  start=$(date +%s%N)
  if [ $status -eq 0 ]; then
    timeout 300 "$build/$label" --colour off >>"$log" 2>&1
    status=$?
  fi
  milliseconds=$((($(date +%s%N) - start) / 1000000))
  if [ $status -eq 124 ]; then
    echo "$label: stopped after 300 s" >&2
  fi

  states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$log" | tail -1 | cut -d' ' -f1)
  if [ $status -eq 0 ] && grep -q 'No error found' "$log" && ! grep -q 'not hit' "$log"; then
    result=pass
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
    reason=$(sed -n '/error trace for the error/{n;n;p;}' "$log" | head -1)
    if [ -z "$reason" ]; then
      reason=$(grep -E 'not hit|error' "$log" | grep -v 'No error' | head -1)
    fi
    if [ -n "$reason" ]; then
      echo "$label: $(echo "$reason" | sed 's/^[[:space:]]*//')" >&2
    fi
  fi
  summary+=$(printf '%-30s %-5s %10s states %5d.%d s' "$label" "$result" "${states:-no}" \
    $((milliseconds / 1000)) $((milliseconds % 1000 / 100)))$'\n'
done

printf '%s' "$summary"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
