#!/bin/bash
# Builds the testbench with CONTEXTS at 3, 4 and 5 and runs every bench run.
# The sign-off bench may not override parameters, so each build uses a copy
# of the testbench under build/bench/contexts that sets the parameter.
# Usage: tests/bench_contexts.sh [CONTEXTS ...]
set -u
cd "$(dirname "$0")/.."

RUNS=("+test=workload" "+test=saturate" "+test=idle" "+test=patch" "+test=first_graph"
      "+test=limits" "+test=order" "+test=reset_core" "+test=reset_host" "+test=reset_both"
      "+test=refcount" "+test=random +seed=1")
PERIOD=$(python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")
FILES=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
status=0

for contexts in ${@:-3 4 5}; do
  area=build/bench/contexts/c$contexts
  mkdir -p $area/logs
  sed -e "s/^  volturno_prs dut (/  volturno_prs #(.CONTEXTS($contexts)) dut (/" \
      -e "s/^  localparam int CONTEXTS = 4;/  localparam int CONTEXTS = $contexts;/" \
    tb/tb_volturno_prs.sv > $area/tb_volturno_prs.sv
  if ! grep -q "CONTEXTS($contexts)" $area/tb_volturno_prs.sv; then
    echo "CONTEXTS=$contexts: could not set the parameter in the testbench copy"
    status=1
    continue
  fi

  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
      --top-module tb_volturno_prs -Mdir $area/obj -o tb \
      tests/xcheck/ICGx1_ASAP7_75t_R.v sim/*.sv $FILES $area/tb_volturno_prs.sv \
      > $area/build.log 2>&1; then
    echo "CONTEXTS=$contexts: build failed, see $area/build.log"
    status=1
    continue
  fi

  for run in "${RUNS[@]}"; do
    name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
    log=$area/logs/$name.log
    start=$(date +%s.%N)
    timeout 300 $area/obj/tb $run +period_ns=$PERIOD > $log 2>&1
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    last=$(grep -v '^- ' $log | tail -1)
    figure=$(grep '^FIGURE mpps' $log | cut -d' ' -f3)
    if [ "$last" = "BENCH PASS" ]; then
      verdict=pass
    else
      verdict=FAIL
      # three contexts are expected to fall short of the throughput goal only
      if ! { [ "$contexts" = 3 ] && [ "$name" = "test=saturate" ]; }; then
        status=1
      fi
    fi
    printf "CONTEXTS=%s %-18s %-4s %6.2f s %s\n" $contexts "$name" $verdict $seconds \
      "${figure:+mpps $figure}"
    if [ -n "$figure" ] && [ "$(echo "$figure < 900" | bc)" = 1 ]; then
      echo "CONTEXTS=$contexts saturate: $figure mpps is below the goal of 900"
    fi
  done
done
exit $status
