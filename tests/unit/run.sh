#!/bin/bash
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${FP_OUT:-$root/build/fp}
count=${FP_COUNT:-4000}
mkdir -p "$out/sim"

python3 "$root/tests/unit/gen_vectors.py" --out "$out/vectors" --count "$count" || exit 1

common="$root/rtl/arn_pkg.sv $root/rtl/arn_fp_adder.sv $root/rtl/arn_fp_csa_tree.sv"
passed=0
failed=0

# run NAME TOP VECTORS PARAMETERS SOURCES...
run() {
  local name=$1 top=$2 vectors=$3 parameters=$4
  shift 4
  local log=$out/sim/$name.log
  if ! verilator --binary -j 4 -Wno-fatal --top-module "$top" $parameters -Mdir "$out/sim/$name" \
      $common "$@" "$root/tests/unit/$top.sv" > "$out/sim/$name.build.log" 2>&1; then
    echo "$name: build failed, see $out/sim/$name.build.log"
    failed=$((failed + 1))
    return
  fi
  "$out/sim/$name/V$top" +vectors="$out/vectors/$vectors" > "$log" 2>&1
  local line
  line=$(grep -E "[0-9]+ passed, [0-9]+ failed" "$log" | tail -1)
  if [ -z "$line" ]; then
    echo "$name: no result, see $log"
    failed=$((failed + 1))
    return
  fi
  grep -E "^mismatch" "$log" | head -5
  echo "$line"
  passed=$((passed + $(echo "$line" | sed -E 's/.* ([0-9]+) passed.*/\1/')))
  failed=$((failed + $(echo "$line" | sed -E 's/.* ([0-9]+) failed.*/\1/')))
}

run round_bf16 tb_arn_fp_round_bf16 round_bf16.hex "" "$root/rtl/arn_fp_round_bf16.sv"
run add3 tb_arn_fp_add3 add3.hex "" "$root/rtl/arn_fp_add3.sv"
run square tb_arn_fp_square square.hex "" "$root/rtl/arn_fp_square.sv"
run add tb_arn_fp_add add.hex "" "$root/rtl/arn_fp_add.sv"
for size in 4 8 9 12; do
  run sum$size tb_arn_fp_sum sum$size.hex "-GN=$size" "$root/rtl/arn_fp_sum.sv"
done
run mul3 tb_arn_fp_mul3 mul3.hex "" "$root/rtl/arn_fp_mul3.sv"
run rsqrt tb_arn_rsqrt rsqrt.hex "" "$root/tests/models/ICGx1_ASAP7_75t_R.sv" "$root/rtl/arn_clock_gate.sv" \
  "$root/rtl/arn_rsqrt_table.sv" "$root/rtl/arn_rsqrt.sv"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
