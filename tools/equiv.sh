#!/usr/bin/env bash
# usage: tools/equiv.sh WORK NETLIST [--remove-port PORT].. [--constant PORT=VALUE]..
# EQUIV_LIBERTY, EQUIV_FILES, EQUIV_TOP, EQUIV_WALL and EQUIV_THREADS come from tools/equiv.mk.
set -u

work=$1
netlist=$2
shift 2
removed=()
constants=()
while [ $# -gt 0 ]; do
  case $1 in
    --remove-port) removed+=("$2"); shift 2 ;;
    --constant) constants+=("$2"); shift 2 ;;
    *) echo "FAIL equiv $work: unknown option $1"; exit 2 ;;
  esac
done

name=$(basename "$work")
fail() {
  echo "FAIL equiv $name: $*" | tee "$work/verdict.txt"
  exit 1
}

rm -rf "$work"
mkdir -p "$work/in"
[ -s "$netlist" ] || fail "no netlist $netlist"
for library in $EQUIV_LIBERTY; do
  [ -f "$library" ] || fail "no Liberty file $library"
done

# reference from the RTL, with the outputs that the netlist lacks taken off both
reference=(gatesyn ref --threads "$EQUIV_THREADS" --top "$EQUIV_TOP" --findings "$work/in/findings.txt" -o "$work/in/ref.v")
for library in $EQUIV_LIBERTY; do
  reference+=(--lib "$library")
done
for port in "${removed[@]}"; do
  reference+=(--remove-port "$port")
done
"${reference[@]}" $(sed -e 's/#.*//' -e 's://.*::' "$EQUIV_FILES") > "$work/reference.log" 2>&1 \
  || fail "the reference was not written, see $work/reference.log"

if [ ${#removed[@]} -gt 0 ]; then
  python3 scripts/netlist_ports.py "$netlist" $(printf -- '--remove %s ' "${removed[@]}") -o "$work/in/net.v" \
    || fail "the ports were not taken off $netlist"
else
  cp "$netlist" "$work/in/net.v"
fi

# job
liberty=$(printf "'%s', " $EQUIV_LIBERTY)
held=$(printf '%s, ' "${constants[@]/=/: }")
[ ${#constants[@]} -gt 0 ] || held=""
sed -e "s|@TOP@|$EQUIV_TOP|" -e "s|@LIBERTY@|${liberty%, }|" -e "s|@CONSTANTS@|${held%, }|" \
  -e "s|@WALL@|$EQUIV_WALL|" -e "s|@THREADS@|$EQUIV_THREADS|" tools/equiv.yaml > "$work/job.yaml"

# the checker refuses a path through a link and inputs beside its job, so it runs in the
# real folder with its inputs one below
real=$(realpath "$work")
start=$(date +%s)
(cd "$real" && timeout $((EQUIV_WALL + 300)) eqcheck --config job.yaml) > "$work/eqcheck.out" 2>&1
status=$?

# no answer (exit 2) is not a pass. It came once for 3.1's placed netlist in CI, with other lanes
# loading the machine, where the same job proved equivalence in 45 s alone, so the job runs once
# more and only that run's answer counts; both outputs are kept.
if [ $status -eq 2 ]; then
  first=$(grep -o 'Verdict: .*' "$work/eqcheck.out" | tail -n 1 | cut -c10-)
  echo "equiv $name: no answer in $(( $(date +%s) - start )) s (${first:-no verdict line}), running the job once more"
  mv "$work/eqcheck.out" "$work/eqcheck_first.out"
  (cd "$real" && timeout $((EQUIV_WALL + 300)) eqcheck --config job.yaml) > "$work/eqcheck.out" 2>&1
  status=$?
fi
seconds=$(( $(date +%s) - start ))
verdict=$(grep -o 'Verdict: .*' "$work/eqcheck.out" | tail -n 1 | cut -c10-)
case $status in
  0) echo "PASS equiv $name: equivalent in ${seconds} s, ${verdict:-no verdict line}" | tee "$work/verdict.txt" ;;
  1) fail "not equivalent, ${verdict:-no verdict line} (${seconds} s), see $work/eqcheck.out" ;;
  124) fail "no answer within $((EQUIV_WALL + 300)) s" ;;
  *) fail "exit $status, ${verdict:-no verdict line} (${seconds} s), see $work/eqcheck.out" ;;
esac
