#!/bin/bash
# Output queue occupancy proof
# Usage: formal/prove_out_queue.sh [BUILD_DIR], from the project's root.
# The proof must pass on rtl/ and fail on the bad input, whose every word is stored.
set -e
build=${1:-build/formal}
bad_patch=tests/cases/bench/out_queue_always_stored.patch

# Gather one proof folder
prepare() {
  rm -rf "$1"
  mkdir -p "$1"
  cp formal/sf_out_queue.sby formal/sf_out_queue_occupancy.sv formal/clock_gate_model.sv "$1"/
  cp "$2"/rtl/common/sf_clock_gate.sv "$2"/rtl/top/sf_out_queue.sv "$1"/
}

# Prove the design
echo "formal: proving sf_out_queue with no word stored beyond the bypass"
prepare "$build/design" .
if ! (cd "$build/design" && sby -f sf_out_queue.sby) > "$build/design.log" 2>&1; then
  grep -E "DONE|Assert failed|ERROR" "$build/design.log" | head -5
  echo "formal: FAIL the proof does not hold on rtl/"
  exit 1
fi
grep -E "DONE" "$build/design.log"

# Fail on the bad input
echo "formal: expecting the proof to fail with $bad_patch"
rm -rf "$build/bad_rtl"
mkdir -p "$build/bad_rtl"
cp -rL rtl "$build/bad_rtl"/
patch -s --batch -p1 -d "$build/bad_rtl" < "$bad_patch"
prepare "$build/bad" "$build/bad_rtl"
if (cd "$build/bad" && sby -f sf_out_queue.sby) > "$build/bad.log" 2>&1; then
  echo "formal: FAIL the proof passed on the bad input"
  exit 1
fi
if ! grep -q "Assert failed in sf_out_queue" "$build/bad.log"; then
  tail -5 "$build/bad.log"
  echo "formal: FAIL the bad input failed for another reason"
  exit 1
fi
grep -E "Assert failed|DONE" "$build/bad.log" | head -4
echo "formal: PASS no output queue word is stored beyond the bypass after reset"
