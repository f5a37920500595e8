#!/usr/bin/env bash
# Model-check the tile protocol models
set -u

here="$(cd "$(dirname "$0")" && pwd)"
build="${MODEL_BUILD:-${here}/../../build/model}"
threads="${MODEL_THREADS:-3}"
limit="${MODEL_SECONDS:-300}"
models=("$@")
if [ ${#models[@]} -eq 0 ]; then
  models=(ewc_messages ewc_pipeline)
fi

# check the tools first, a missing one is a failure
for tool in rumur cc timeout; do
  if ! command -v "${tool}" >/dev/null 2>&1; then
    echo "FAIL: ${tool} not found"
    exit 1
  fi
done
mkdir -p "${build}" || exit 1

failed=0
for model in "${models[@]}"; do
  source="${here}/${model}.m"
  log="${build}/${model}.log"
  echo "== ${model}"
  if [ ! -f "${source}" ]; then
    echo "FAIL: ${source} missing"
    failed=1
    continue
  fi

  # generate and compile the verifier
  if ! rumur --threads "${threads}" --output "${build}/${model}.c" "${source}" >"${build}/${model}.rumur.log" 2>&1; then
    cat "${build}/${model}.rumur.log"
    echo "FAIL: ${model} does not translate"
    failed=1
    continue
  fi
  if ! cc -O2 -mcx16 -pthread -o "${build}/${model}" "${build}/${model}.c" >"${build}/${model}.cc.log" 2>&1; then
    tail -n 20 "${build}/${model}.cc.log"
    echo "FAIL: ${model} does not compile"
    failed=1
    continue
  fi

  # run under the time limit; only an explicit clean summary passes
  start=$(date +%s)
  timeout "${limit}" "${build}/${model}" >"${log}" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  grep -E "states|rules fired|No error found|error|Error|deadlock|liveness" "${log}" | tail -n 8
  if [ ${status} -eq 124 ]; then
    echo "FAIL: ${model} ran past ${limit} s"
    failed=1
  elif [ ${status} -ne 0 ] || ! grep -q "No error found" "${log}"; then
    echo "FAIL: ${model} (exit ${status}, ${seconds} s), trace in ${log}"
    failed=1
  else
    echo "PASS: ${model} in ${seconds} s"
  fi
done

if [ ${failed} -ne 0 ]; then
  echo "MODEL CHECK FAIL"
  exit 1
fi
echo "MODEL CHECK PASS"
