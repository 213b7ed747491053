#!/usr/bin/env bash
# usage: tests/scripts/run.sh [CASE]..., started by make test-checks, which passes the tool commands on
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
bad=build/checks/bad
make=(make --no-print-directory CHECK_BUILD=$bad/work)
passed=0
failed=0

# a case passes when its command fails and prints the expected line
expect_failure() {
  local name=$1 expected=$2 log=$bad/$1.log
  shift 2
  "$@" > "$log" 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -qE "$expected" "$log"; then
    echo "PASS $name: $(grep -E "$expected" "$log" | head -n 1 | cut -c1-200)"
    passed=$((passed + 1))
  else
    echo "FAIL $name: exit $status, no line like '$expected', see $log"
    failed=$((failed + 1))
  fi
}

prepare() {
  local name=$1
  shift
  if ! "$@" > "$bad/$name.prepare.log" 2>&1; then
    echo "FAIL $name: the bad input was not made, see $bad/$name.prepare.log"
    failed=$((failed + 1))
    return 1
  fi
}

mkdir -p $bad
flow=${FLOW_BUILD:-build/flow}
cases=("$@")
[ ${#cases[@]} -gt 0 ] || cases=(equiv scan control utilization clock slvt missing unreadable timeout abutment pair liberty liberty_shift output_clock spares \
  compact_utilization compact_outline)

for case in "${cases[@]}"; do
  case $case in
    equiv)
      prepare equiv python3 tests/scripts/bad_inputs.py swapped-gate build/flow/synth/sdfec.v $bad/swapped_gate.v \
        && expect_failure equiv '^FAIL equiv synth: not equivalent' \
          "${make[@]}" equiv-synth EQUIV_SYNTH_NETLIST=$bad/swapped_gate.v EQUIV_BUILD=$bad/equiv ;;
    scan)
      prepare scan "${make[@]}" build/checks/netlist/placed.v CHECK_BUILD=build/checks \
        && prepare scan python3 tests/scripts/bad_inputs.py open-scan-enable build/checks/netlist/placed.v \
          $bad/open_scan_enable.v --chains build/flow/global/scan_chains.txt \
        && expect_failure scan '^FAIL scan shift: .* failing chains \[5\]' \
          "${make[@]}" check-scan-shift CHECK_NETLIST=$bad/open_scan_enable.v ;;
    control)
      prepare control python3 tests/scripts/bad_inputs.py ungated-reset . $bad/ungated_reset \
        && expect_failure control '^FAIL control outputs after reset: [1-9].*hd_valid' \
          "${make[@]}" check-control-known CHECK_RTL_ROOT=$bad/ungated_reset ;;
    utilization)
      prepare utilization python3 tests/scripts/bad_inputs.py narrow-rows build/flow/pdn/sdfec.def $bad/narrow_rows.def \
        && expect_failure utilization '^FAIL utilization: [0-9.]+% at the floorplan' \
          "${make[@]}" check-utilization CHECK_START_DEF=$bad/narrow_rows.def CHECK_PLACED_DEF=$bad/narrow_rows.def ;;
    clock)
      prepare clock env BAD_SOURCE=build/flow/cts/sdfec.odb BAD_TARGET=$bad/late_chain_clock.odb \
          $LAYOUT tests/scripts/late_chain_clock.tcl \
        && expect_failure clock '^FAIL clock tree: insertion/skew' \
          "${make[@]}" check-clock-tree CHECK_CLOCK_DB=$bad/late_chain_clock.odb CHECK_CLOCK_SPEF= ;;
    slvt)
      prepare slvt python3 tests/scripts/bad_inputs.py all-slvt build/flow/place/sdfec.def $bad/all_slvt.def \
        && expect_failure slvt '^FAIL SLVT share: SLVT [0-9.]+%' \
          "${make[@]}" check-slvt CHECK_CELLS_DEF=$bad/all_slvt.def ;;
    missing)
      expect_failure missing '^FAIL SLVT share: cannot run: no file' \
        "${make[@]}" check-slvt CHECK_CELLS_DEF=$bad/nothing.def ;;
    unreadable)
      prepare unreadable cp build/flow/global/scan_chains.txt $bad/unreadable_chains.txt \
        && echo "chain of unknown form" >> $bad/unreadable_chains.txt \
        && expect_failure unreadable '^FAIL scan shift: cannot run: .*unreadable line' \
          "${make[@]}" check-scan-shift CHECK_CHAINS=$bad/unreadable_chains.txt ;;
    timeout)
      expect_failure timeout '^FAIL clock tree: cannot run: .*ran past 1 s' \
        "${make[@]}" check-clock-tree CHECK_CLOCK_TIMEOUT=1 ;;
    abutment)
      prepare abutment python3 tests/scripts/bad_inputs.py moved-pin $flow/handoff/sdfec.lef build/pair-bad/moved_pin.lef \
          --pin 'chain_w_depth[2]' --step 0.048 \
        && expect_failure abutment '^FAIL abutment: .* against chain_w_depth\[2\]' \
          "${make[@]}" check-abutment FLOW_BUILD=$flow PAIR_LEF=build/pair-bad/moved_pin.lef PAIR_BUILD=build/pair-bad ;;
    pair)
      expect_failure pair '^FAIL pair timing: .* miss at an offset of \+150 ps' \
        "${make[@]}" check-pair-timing FLOW_BUILD=$flow PAIR_OFFSET=150 PAIR_BUILD=build/pair-bad ;;
    liberty)
      prepare liberty python3 tests/scripts/bad_inputs.py moved-arc views/sdfec_SS.lib $bad/liberty/sdfec_SS.lib \
          --pin chain_w_valid --delay 11 \
        && expect_failure liberty '^FAIL Liberty match: .*\(setup chain_w_valid' \
          "${make[@]}" check-liberty FLOW_BUILD=$flow LIBERTY_CORNERS=SS LIBERTY_VIEWS=$bad/liberty ;;
    liberty_shift)
      prepare liberty_shift python3 tests/scripts/bad_inputs.py moved-arc views/3.0/sdfec_shift_SS.lib \
          $bad/liberty_shift/sdfec_shift_SS.lib --pin 'scan_in[0]' --delay 11 \
        && expect_failure liberty_shift '^FAIL Liberty match in shift mode: .*\(setup scan_in\[0\]' \
          "${make[@]}" check-liberty-shift FLOW_BUILD=build/lp LIBERTY_CORNERS=SS LIBERTY_SHIFT_VIEWS=$bad/liberty_shift ;;
    output_clock)
      expect_failure output_clock '^FAIL output clock: .*\(at most 200 ps\)' \
        "${make[@]}" grade-check-output-clock GRADE_OUTPUT_CLOCK_PS=200 ;;
    spares)
      prepare spares make --no-print-directory spare-place \
        && prepare spares python3 tests/scripts/bad_inputs.py resized-spare build/spare/place/sdfec.def $bad/resized_spare.def \
        && expect_failure spares '^FAIL spare cells: .* 1 resized, moved or not held \[.spare_lane00_' \
          "${make[@]}" spare-check-floorplan SPARE_CHECK_DEF=$bad/resized_spare.def ;;
    compact_utilization)
      # release 3.1's target of 55% against the floorplan of 3.0, which starts at 46%
      prepare compact_utilization make --no-print-directory lp-place \
        && expect_failure compact_utilization '^FAIL utilization: 4[0-9.]+% at the floorplan \(target 55% within 1%\)' \
          "${make[@]}" check-utilization COMPACT_LAYOUT=1 CHECK_START_DEF=build/lp/pdn/sdfec.def \
          CHECK_PLACED_DEF=build/lp/place/sdfec.def ;;
    compact_outline)
      # release 3.1's aspect window of 4.5 to 5 against an outline of about the same area at 4.49 to 1
      prepare compact_outline make --no-print-directory compact-place \
        && prepare compact_outline python3 tests/scripts/bad_inputs.py other-die build/compact/place/sdfec.def \
          $bad/other_die.def --die 283.392 63.18 \
        && expect_failure compact_outline '^FAIL outline: die 283.392 x 63.180 um, 4.49 to 1' \
          make --no-print-directory compact-check-floorplan LP_CHECK_DEF=$bad/other_die.def ;;
    *)
      echo "FAIL $case: no such case"
      failed=$((failed + 1)) ;;
  esac
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
