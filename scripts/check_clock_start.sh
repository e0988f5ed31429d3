#!/usr/bin/env bash
set -uo pipefail

rtl=rtl
out=build/checks/clock_start
engines=${ENGINES:-7}
seeds=100
while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --engines) engines=$2; shift 2 ;;
    --seeds) seeds=$2; shift 2 ;;
    *) echo "CLOCK START CHECK FAIL: unknown argument $1"; exit 2 ;;
  esac
done

fail() {
  echo "CLOCK START CHECK FAIL: $*"
  exit 1
}

[[ $engines =~ ^[0-9]+$ ]] || fail "--engines $engines is not a number"
[[ $seeds =~ ^[0-9]+$ && $seeds -gt 0 ]] || fail "--seeds $seeds is not a positive number"

# TOOLS AND INPUTS
for tool in iverilog vvp verilator make timeout python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done

source "$(dirname "$0")/sim_models.sh" || fail "scripts/sim_models.sh could not be read"
bench=tests/clock_start/acl_clock_start_tb.sv
gate_model=tests/clock_start/icg_model.sv
for file in "$bench" "$gate_model" design.json; do
  [ -f "$file" ] || fail "$file not found"
done
design_sources "$rtl"

rm -rf "$out"
mkdir -p "$out"
start=$SECONDS

# KIT MODELS
# Icarus reads the kit's clock gate and Verilator the project's model.
kit_models "$out"

verdicts=()
failed=0

# ICARUS
mkdir -p "$out/icarus"
if ! iverilog -g2012 -s acl_clock_start_tb -P acl_clock_start_tb.ENGINES=$engines -o "$out/icarus/bench.vvp" \
     "$bench" "${sources[@]}" "$out/icg.v" "$out/fakeram7_256x256.v" > "$out/icarus/build.log" 2>&1; then
  grep -v 'sorry: constant selects' "$out/icarus/build.log" | head -20
  fail "iverilog could not build the testbench, see $out/icarus/build.log"
fi

timeout 300 vvp -n "$out/icarus/bench.vvp" > "$out/icarus/run.log" 2>&1
status=$?
verdict=$(grep -E '^CLOCKSTART (PASS|FAIL)' "$out/icarus/run.log" | tail -1)
if [ $status -eq 124 ]; then
  verdict="timed out after 300 s"
elif [ $status -ne 0 ]; then
  verdict="vvp exited with status $status"
elif [ -z "$verdict" ]; then
  verdict="no verdict"
fi
echo "icarus: $verdict ($out/icarus/run.log)"
if [ "$verdict" != "CLOCKSTART PASS" ]; then
  grep '^CLOCKSTART error' "$out/icarus/run.log" | head -3
  verdicts+=("Icarus ${verdict#CLOCKSTART }")
  failed=1
fi

# VERILATOR
# Every flop starts from a random value. --x-initial-edge gives the edge from
# the unknown start that a four-state simulator sees, so a flop whose
# asynchronous set or clear is asserted from power-up takes it, as in silicon.
mkdir -p "$out/verilator"
if ! timeout 600 verilator --binary --timing -j 4 -Wno-fatal \
     --x-initial unique --x-assign unique --x-initial-edge \
     --top-module acl_clock_start_tb -GENGINES=$engines --Mdir "$out/verilator/obj" -o bench \
     "$bench" "${sources[@]}" "$gate_model" "$out/fakeram7_256x256.v" > "$out/verilator/build.log" 2>&1; then
  grep -E '^%Error' "$out/verilator/build.log" | head -20
  fail "verilator could not build the testbench, see $out/verilator/build.log"
fi
[ -x "$out/verilator/obj/bench" ] || fail "verilator left no binary in $out/verilator/obj"

seed_failures=0
examples=()
for seed in $(seq 1 "$seeds"); do
  log=$out/verilator/seed$seed.log
  timeout 60 "$out/verilator/obj/bench" +verilator+rand+reset+2 +verilator+seed+$seed > "$log" 2>&1
  status=$?
  verdict=$(grep -E '^CLOCKSTART (PASS|FAIL)' "$log" | tail -1)
  if [ $status -eq 124 ]; then
    verdict="timed out after 60 s"
  elif [ $status -ne 0 ]; then
    verdict="exited with status $status"
  elif [ -z "$verdict" ]; then
    verdict="no verdict"
  fi
  if [ "$verdict" != "CLOCKSTART PASS" ]; then
    seed_failures=$((seed_failures + 1))
    [ ${#examples[@]} -lt 3 ] && examples+=("seed $seed: ${verdict#CLOCKSTART }")
  else
    rm -f "$log"
  fi
done
echo "verilator: $seeds seeds run, $seed_failures failed"
for example in "${examples[@]}"; do
  echo "  $example"
done
if [ $seed_failures -gt 0 ]; then
  verdicts+=("Verilator $seed_failures of $seeds seeds, first ${examples[0]}")
  failed=1
fi

# VERDICT
echo "runtime $((SECONDS - start)) s"
if [ $failed -ne 0 ]; then
  message=${verdicts[0]}
  for verdict in "${verdicts[@]:1}"; do
    message="$message; $verdict"
  done
  fail "$message"
fi
echo "CLOCK START CHECK PASS: commands before core_clk end with an error and never run, Icarus and $seeds Verilator seeds"
