#!/usr/bin/env bash
# ============================================================================
# check_model.sh : build, run and judge one Murphi model
# ============================================================================

set -euo pipefail

threads=${MURPHI_THREADS:-4}
limit=${MURPHI_TIMEOUT:-300}

# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------
setting=""
expect=""
while [[ $# -gt 2 ]]; do
  case $1 in
    --set)    setting=$2; shift 2 ;;
    --expect) expect=$2;  shift 2 ;;
    *)        echo "check_model: unknown option $1" >&2; exit 2 ;;
  esac
done
if [[ $# -ne 2 ]]; then
  echo "usage: check_model.sh [--set NAME=VALUE] [--expect MESSAGE] MODEL.m OUTDIR" >&2
  exit 2
fi
model=$1
out=$2
name=$(basename "$model" .m)
mkdir -p "$out"

# ----------------------------------------------------------------------------
# Variant
# ----------------------------------------------------------------------------
# The constant must be replaced on exactly one line, or the run stops.
if [[ -n $setting ]]; then
  constant=${setting%%=*}
  value=${setting#*=}
  name=$name-$(echo "$constant-$value" | tr 'A-Z_' 'a-z-')
  sed -E "s/^( +$constant +: )[^;]+;/\1$value;/" "$model" > "$out/$name.m"
  changed=$( (diff "$model" "$out/$name.m" || true) | grep -c '^>' || true)
  if [[ $changed -ne 1 ]]; then
    echo "model $name: FAIL, constant $constant not set to $value" >&2
    exit 1
  fi
else
  cp "$model" "$out/$name.m"
fi

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------
rumur --quiet --threads "$threads" --colour off --deadlock-detection stuttering \
  --output "$out/$name.c" "$out/$name.m"
cc -O2 -mcx16 -pthread -o "$out/$name" "$out/$name.c"

log=$out/$name.log
status=0
timeout "$limit" "$out/$name" > "$log" 2>&1 || status=$?
summary=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired in [0-9]+s' "$log" | tail -n 1 || true)

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if [[ $status -eq 124 ]]; then
  echo "model $name: FAIL, did not finish in $limit s (log $log)" >&2
  exit 1
fi

# A model as designed must finish clean. A fault must stop on exactly the
# expected message, which is an error, "deadlock" or a cover not hit.
if [[ -z $expect ]]; then
  if [[ $status -eq 0 ]] && grep -q 'No error found\.' "$log"; then
    echo "model $name: pass, $summary"
    exit 0
  fi
  message=$(grep -A 2 'error trace for the error' "$log" | sed -n 3p | sed 's/^\t//' || true)
  echo "model $name: FAIL (status $status) ${message:-see $log}" >&2
  exit 1
fi

if [[ $status -ne 0 ]] && grep -Fxq "$(printf '\t')$expect" "$log"; then
  echo "model $name: failed as expected, $expect, $summary"
  exit 0
fi
echo "model $name: FAIL, expected \"$expect\" (status $status, log $log)" >&2
exit 1
