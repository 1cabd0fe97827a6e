#!/bin/bash
# The plan of the small case in tests/cases, and its copy with a gate that no spare cell has.
set -uo pipefail
cd "$(dirname "$0")/.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
cases=tests/cases
passed=0
failed=0

check() {
  if "$@"; then
    passed=$((passed + 1))
  else
    echo "FAILED: $*"
    failed=$((failed + 1))
  fi
}

# GOOD CASE
python3 scripts/metal_eco_plan.py $cases/metal_eco_base.v $cases/metal_eco_patched.v -o "$work/plan.txt" --expect-flops 1
check test $? -eq 0
for record in \
  "flop u_tap.flag D=new:metal1_n0 CLK=net:core_clk QN=new:metal1_n1" \
  "gate _114_ INVx1 A=net:u_tap.update_taken Y=new:metal1_n2 same=net:_002_" \
  "gate _116_ INVx1 A=net:a Y=new:metal1_n3" \
  "gate _119_ AO21x1 A1=new:metal1_n4 A2=net:u_regs.status_selected B=net:u_regs.register_data[5] Y=new:u_regs.read_value[5]" \
  "move net:u_regs.register_data[5] new:u_regs.read_value[5]" \
  "base u_regs.register_data[5] driver=_010_/Y inputs=A:a,B:b loads=_011_/A" \
  "revision 0 low high"; do
  check grep -qxF "$record" "$work/plan.txt"
done
# The inverter of update_taken also feeds base logic, so that net keeps its loads, and the
# patched synthesis' buffers are not bound.
check test "$(grep -c '^move' "$work/plan.txt")" -eq 1
check test "$(grep -c 'BUFx2' "$work/plan.txt")" -eq 0

# BAD CASE
python3 scripts/metal_eco_plan.py $cases/metal_eco_base.v $cases/metal_eco_bad_gate.v -o "$work/bad.txt" 2> "$work/bad.log"
check test $? -ne 0
check grep -q "AND2x2_ASAP7_75t_L, a type that no spare cell has" "$work/bad.log"
check test ! -e "$work/bad.txt"

echo "$passed passed, $failed failed"
test $failed -eq 0
