#!/usr/bin/env bash
# Model check on bad input
set -u

here="$(cd "$(dirname "$0")" && pwd)"
cases="${here}/../../tests/cases"
build="${MODEL_BUILD:-${here}/../../build/model}/selftest"
mkdir -p "${build}" || exit 1
failed=0

# run one bad case, which must fail with its own message
expect_failure() {
  local name="$1" run="$2" message="$3"
  shift 3
  echo "== ${name}"
  if env MODEL_BUILD="${build}/${name}" "$@" >"${build}/${name}.out" 2>&1; then
    tail -n 5 "${build}/${name}.out"
    echo "FAIL: ${name} passed"
    failed=1
  elif ! cat "${build}/${name}.out" "${build}/${name}/${run}.log" 2>/dev/null | grep -qF "${message}"; then
    tail -n 5 "${build}/${name}.out"
    echo "FAIL: ${name} failed without \"${message}\""
    failed=1
  else
    echo "ok: ${name} fails with \"${message}\""
  fi
}

# patch a broken copy of the pipeline model
broken_copy() {
  local name="$1"
  if ! patch -s -o "${build}/${name}.m" "${here}/ewc_pipeline.m" <"${cases}/${name}.patch"; then
    echo "FAIL: ${name}.patch does not apply"
    exit 1
  fi
}

# time limit of 1 s
expect_failure time_limit ewc_pipeline "ran past 1 s" MODEL_SECONDS=1 bash "${here}/run.sh" ewc_pipeline

# victim not checked against READs in flight
broken_copy model_victim_in_flight
expect_failure model_victim_in_flight ewc_pipeline "a streaming slot holds the tile read" \
  MODEL_SOURCE="${build}/model_victim_in_flight.m" bash "${here}/run.sh" ewc_pipeline

# no zero release after a failed fill
broken_copy model_zero_release_removed
expect_failure model_zero_release_removed ewc_pipeline_liveness "every READ completes" \
  MODEL_SOURCE="${build}/model_zero_release_removed.m" bash "${here}/run.sh" ewc_pipeline_liveness

if [ ${failed} -ne 0 ]; then
  echo "MODEL SELFTEST FAIL"
  exit 1
fi
echo "MODEL SELFTEST PASS"
