#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_xcheck.sh
# Four-state reset check of the control outputs
# ----------------------------------------------------------------------------
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${XCHECK_BUILD:-$root/build/xcheck}
mkdir -p "$out"

stdcell_lib=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cell_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

cd "$root"
sources="rtl/bvt_pkg.sv $(ls rtl/*.sv | grep -v bvt_pkg | tr '\n' ' ')"

# The RTL is mapped to generic gates whose flip-flops update with
# nonblocking assignments, so the kit's clock gate cell adds no race.
TMPDIR=/tmp yosys -q -l "$out/synth.log" -p "
  read_liberty -lib $stdcell_lib
  read_liberty -lib $sram_lib
  read_slang $sources --top bvt
  hierarchy -top bvt
  synth -flatten -top bvt
  write_verilog -noattr $out/bvt_generic.v"

iverilog -g2012 -DFUNCTIONAL -o "$out/sim" -s bvt_xcheck_tb \
  "$out/bvt_generic.v" \
  "$(yosys-config --datdir)/simcells.v" \
  "$sram_models/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$sram_models/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$cell_models/sg13g2_udp.v" \
  "$cell_models/sg13g2_stdcell.v" \
  tests/xcheck/bvt_xcheck_tb.sv 2> "$out/compile.log"

vvp -n "$out/sim" | tee "$out/sim.log"

if ! grep -q "^XCHECK PASS" "$out/sim.log"; then
  echo "xcheck: no XCHECK PASS line" >&2
  exit 1
fi
