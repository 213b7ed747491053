#!/usr/bin/env bash
# usage: tests/units/run.sh [verilator|simulator|all] [testbench ...]
# SIMULATOR holds the four-state simulator's command. It must compile and run
# at once from -f LIST and --top NAME, and exit non-zero on a failed assertion.
# UNIT_RTL names another folder holding rtl/ and sim/ to test in their place.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
sources=${UNIT_RTL:-$root}
build=${UNIT_BUILD:-$root/build/rtl_periph/units}
limit=${UNIT_TIMEOUT:-600}
mode=${1:-all}
shift $(( $# > 0 ? 1 : 0 ))

case $mode in
  verilator|simulator|all) ;;
  *) echo "run.sh: unknown mode $mode" >&2; exit 2 ;;
esac

if [ "$mode" != verilator ] && [ -z "${SIMULATOR:-}" ]; then
  echo "run.sh: SIMULATOR is not set, so the four-state runs cannot run" >&2
  exit 2
fi

files_of() {
  case $1 in
    tb_reset_sync) echo rtl/reset_sync.sv ;;
    tb_sdfec_chain) echo rtl/sdfec_chain.sv rtl/reset_sync.sv ;;
    tb_sdfec_governor) echo rtl/sdfec_governor.sv ;;
    tb_sdfec_axi) echo rtl/sdfec_axi.sv rtl/reset_sync.sv ;;
    tb_memories) echo rtl/ram_post.sv rtl/ram_edge.sv rtl/ram_check.sv sim/fakeregfile_64x64.v sim/fakeregfile_128x64.v sim/fakeram7_64x256.v ;;
    tb_clock_gate) echo rtl/clock_gate.sv sim/ICGx1_ASAP7_75t_R.v ;;
    *) return 1 ;;
  esac
}

benches=("$@")
if [ ${#benches[@]} -eq 0 ]; then
  benches=(tb_reset_sync tb_sdfec_chain tb_sdfec_governor tb_sdfec_axi tb_memories tb_clock_gate)
fi

passed=0
failed=0

# a run passes only if it exits 0 and its last UNIT line is UNIT PASS
judge() {
  local name=$1 status=$2 log=$3 verdict
  verdict=$(grep -E '^UNIT (PASS|FAIL)$' "$log" | tail -n 1)
  if [ "$status" -eq 0 ] && [ "$verdict" = "UNIT PASS" ]; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (exit $status, ${verdict:-no UNIT line}), see $log"
    failed=$((failed + 1))
  fi
}

for bench in "${benches[@]}"; do
  if ! list=$(files_of "$bench"); then
    echo "FAIL $bench (no such testbench)"
    failed=$((failed + 1))
    continue
  fi
  work=$build/$bench
  rm -rf "$work"
  mkdir -p "$work"
  {
    echo "$root/tests/units/$bench.sv"
    for file in $list; do
      echo "$sources/$file"
    done
  } > "$work/files.f"
  for file in $(cat "$work/files.f"); do
    if [ ! -f "$file" ]; then
      echo "FAIL $bench (missing $file)"
      failed=$((failed + 1))
      continue 2
    fi
  done

  if [ "$mode" != simulator ]; then
    log=$work/verilator.log
    timeout "$limit" verilator --binary --timing -j 2 --Mdir "$work/obj" --top-module "$bench" -f "$work/files.f" > "$work/verilator_build.log" 2>&1
    status=$?
    if [ $status -eq 0 ]; then
      (cd "$work" && timeout "$limit" "$work/obj/V$bench") > "$log" 2>&1
      status=$?
    else
      cp "$work/verilator_build.log" "$log"
    fi
    judge "$bench verilator" $status "$log"
  fi

  if [ "$mode" != verilator ]; then
    log=$work/simulator.log
    (cd "$work" && timeout "$limit" $SIMULATOR -f "$work/files.f" --top "$bench") > "$log" 2>&1
    judge "$bench simulator" $? "$log"
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
