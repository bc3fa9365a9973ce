#!/bin/sh
set -e
dir=$1
shift
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$dir"

# flat reference in word cells; pads and placed cells that nothing reads
# stay, since synthesis keeps them
gatesyn ref --top atrium \
  --lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  --lib $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  --lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
  --all-boxes \
  --findings "$dir/ref.findings" \
  -o "$dir/ref.v" "$@"
