#!/usr/bin/env bash
# usage: scripts/idle_power.sh [database.odb] [limit]
set -u

database=${1:-build/flow/final.odb}
limit=${2:-0.15}
work=build/own/power
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell

verdict() {
  echo "idle_power: $1 $2"
  [ "$1" = PASS ]
  exit
}

[ -f "$database" ] || verdict FAIL "no database $database"
for tool in openroad verilator python3; do
  command -v $tool > /dev/null || verdict FAIL "$tool not found"
done
rm -rf $work
mkdir -p $work

cat > $work/netlist.tcl <<EOF
source scripts/sim_netlist.tcl
read_db $database
puts "renamed nets: [write_sim_netlist $work/netlist_vt.v]"
EOF
openroad -no_init -no_splash -threads 3 -exit $work/netlist.tcl > $work/netlist.log 2>&1 \
  || verdict FAIL "netlist from $database failed, see $work/netlist.log"

# the kit ships RVT models only; threshold voltage changes no function
sed -E 's/^( *[A-Za-z0-9]+_ASAP7_75t_)(L|SL) /\1R /' $work/netlist_vt.v > $work/netlist.v

# testbench on the netlist, with the kit's combinational models and the
# project's sequential ones; names that start with an underscore (most
# nets of the netlist) are traced only on request
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --trace --trace-underscore \
  --top-module power_top -j 3 --build-jobs 3 -Mdir $work/obj \
  tests/power/trace.vlt tests/power/power_top.sv tb/tb_volturno_prs.sv $work/netlist.v sim/*.sv \
  tests/power/seq_cells.v $cells/dff.v $cells/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v \
  > $work/build.log 2>&1 || verdict FAIL "testbench build failed, see $work/build.log"

# a first run of each test finds its window, a second dumps it
for test in idle workload; do
  case $test in
    idle) from=idle_start_ns; to=idle_end_ns ;;
    workload) from=traffic_start_ns; to=traffic_end_ns ;;
  esac
  $work/obj/Vpower_top +test=$test > $work/${test}_window.log 2>&1
  grep -q '^BENCH PASS' $work/${test}_window.log || verdict FAIL "$test run fails on the netlist, see $work/${test}_window.log"
  start=$(awk -v name=$from '$1 == "FIGURE" && $2 == name { print $3 }' $work/${test}_window.log)
  end=$(awk -v name=$to '$1 == "FIGURE" && $2 == name { print $3 }' $work/${test}_window.log)
  [ -n "$start" ] && [ -n "$end" ] || verdict FAIL "$test run printed no $from and $to"

  $work/obj/Vpower_top +test=$test +dump_file=$work/${test}_all.vcd +dump_from_ns=$start +dump_to_ns=$end \
    > $work/${test}_dump.log 2>&1
  grep -q '^BENCH PASS' $work/${test}_dump.log || verdict FAIL "$test run with the dump fails, see $work/${test}_dump.log"
  grep -q "^FIGURE $from $start\$" $work/${test}_dump.log || verdict FAIL "$test window moved between the two runs"
  end_ps=$(awk -v ns=$end 'BEGIN { printf "%d", ns * 1000 }')
  python3 scripts/vcd_design.py $work/${test}_all.vcd $work/$test.vcd power_top.tb.dut $end_ps > $work/${test}_vcd.log 2>&1 \
    || verdict FAIL "no design signals in the $test dump, see $work/${test}_vcd.log"
  rm -f $work/${test}_all.vcd
  echo "  $test window $start ns to $end ns"
done

CHECK_DB=$database POWER_WORK=$work IDLE_LIMIT_RATIO=$limit \
  openroad -no_init -no_splash -exit scripts/idle_power.tcl > $work/power.log 2>&1
status=$?
grep -E '^(idle|workload) ' $work/power.log | sed 's/^/  /'
result=$(grep '^idle_power: ' $work/power.log | tail -1)
[ -n "$result" ] || verdict FAIL "no result in $work/power.log"
echo "$result"
exit $status
