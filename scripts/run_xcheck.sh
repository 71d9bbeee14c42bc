#!/bin/bash
# Four-state reset check of the RTL in Icarus
#
# Icarus 13 cannot read parts of the RTL's SystemVerilog (unpacked array parameters, variable
# indices into arrays of a continuous assignment), so yosys read_slang first elaborates the top
# level and the partition into Verilog, with proc as the only pass and no optimization that
# could drop an unknown. The SRAMs and the clock gate cell stay instances of the kit's models.
set -euo pipefail

cd "$(dirname "$0")/.."
root=$(pwd)
out=${XCHECK_OUT:-build/xcheck}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
export TMPDIR=/tmp
mkdir -p "$out"

# List the RTL of both levels
files_of() {
  python3 -c "import json, sys; print(' '.join(sys.argv[2] + '/' + f for f in json.load(open(sys.argv[1]))['files']))" "$1" "$root"
}
top_files=$(files_of "${XCHECK_DESIGN:-design.json}")
partition_files=$(files_of designs/rfi_partition.json)

# Take the clock gate cell from the kit, and its ports alone as a black box for elaboration
sed -n '/^module sg13g2_slgcp_1 /,/^endmodule/p' "$cells/sg13g2_stdcell.v" > "$out/clock_gate_cell.v"
grep -E '^module|^\s*(input|output)|^endmodule' "$out/clock_gate_cell.v" > "$out/clock_gate_ports.v"
if ! grep -q 'GCLK' "$out/clock_gate_ports.v"; then
  echo "xcheck: sg13g2_slgcp_1 not found in $cells/sg13g2_stdcell.v"
  exit 1
fi

# Elaborate each level into Verilog
for level in gastropod_rfi rfi_partition; do
  if [ "$level" = gastropod_rfi ]; then
    files=$top_files
  else
    files=$partition_files
  fi
  echo "xcheck: elaborating $level with yosys read_slang"
  cat > "$out/$level.ys" <<EOF
read_verilog -lib -DFUNCTIONAL $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v $out/clock_gate_ports.v
read_slang $files --top $level
hierarchy -top $level
proc
bwmuxmap
write_verilog -noattr -selected $out/$level.v
EOF
  if ! yosys -q -l "$out/$level.yosys.log" "$out/$level.ys" > /dev/null 2>&1; then
    echo "xcheck: yosys failed on $level, see $out/$level.yosys.log"
    grep -m 5 -i 'error' "$out/$level.yosys.log" || true
    exit 1
  fi
done

# Build the testbench with the kit's models
echo "xcheck: building with iverilog -g2012"
if ! iverilog -g2012 -DFUNCTIONAL -s gastropod_rfi_xcheck_tb -o "$out/xcheck.vvp" \
    rtl/common/rfi_pkg.sv tb/gastropod_rfi_xcheck_tb.sv "$out/gastropod_rfi.v" "$out/rfi_partition.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$out/clock_gate_cell.v" "$cells/sg13g2_udp.v" \
    > "$out/iverilog.log" 2>&1; then
  echo "xcheck: iverilog failed, see $out/iverilog.log"
  head -n 20 "$out/iverilog.log"
  exit 1
fi

# Run, and pass only on the testbench's own verdict
echo "xcheck: simulating"
vvp -n "$out/xcheck.vvp" > "$out/xcheck.log" 2>&1 || true
grep -v '\$finish called' "$out/xcheck.log"
if grep -q 'XCHECK FAIL' "$out/xcheck.log" || ! grep -q '^XCHECK PASS$' "$out/xcheck.log"; then
  echo "xcheck: failed"
  exit 1
fi
echo "xcheck: passed"
