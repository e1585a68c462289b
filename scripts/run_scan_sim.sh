#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_scan_sim.sh
# Scan shift simulation of a placed netlist
# ----------------------------------------------------------------------------
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${SCAN_BUILD:-$root/build/scan}
results=$root/build/flow/results/ihp-sg13g2/bvt/base

stdcell_lib=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

database=${1:-}
if [ -z "$database" ]; then
  for stage in 6_final 4_cts 3_place; do
    if [ -f "$results/$stage.odb" ]; then
      database=$results/$stage.odb
      break
    fi
  done
fi
if [ -z "$database" ] || [ ! -f "$database" ]; then
  echo "scan: no database with scan chains (${database:-none found in $results})" >&2
  exit 1
fi
database=$(cd "$(dirname "$database")" && pwd)/$(basename "$database")

mkdir -p "$out"
rm -rf "$out/obj" "$out/bvt_scan.v" "$out/chains.txt" "$out/sim.log"
echo "scan: database $database"
start=$(date +%s)

# ----------------------------------------------------------------------------
# Netlist and chain lengths
# ----------------------------------------------------------------------------

# Each chain is traced back from its scan_out port, since every net has a
# single driver. Buffers and inverters that the flow adds on a link are
# passed, and an odd number of inverters marks the chain as inverting.
cat > "$out/scan_netlist.tcl" <<'EOF'
read_db $::env(SCAN_DATABASE)
set block [ord::get_db_block]

set physical_cells {}
foreach library [[ord::get_db] getLibs] {
  foreach cell [$library getMasters] {
    if {[$cell isFiller] || [$cell getType] in {CORE_ANTENNACELL CORE_WELLTAP ENDCAP}
        || [regexp {^sg13g2_(fill|decap|antennanp)} [$cell getName]]} {
      lappend physical_cells [$cell getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $::env(SCAN_NETLIST)

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc link_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_flops
  }
}

set chain_file [open $::env(SCAN_CHAINS) w]
for {set chain 0} {$chain < 9} {incr chain} {
  set length   0
  set inverted 0
  set closed   0
  set visited  [dict create]
  set end      "scan_out\[$chain\] has no net"
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      set end "net [$net getName] is driven by no cell"
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "scan_in\[$chain\]"} {
          set closed 1
        } else {
          set end "net [$net getName] is driven by port [$bterm getName]"
        }
      }
      break
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[dict exists $visited [$inst getName]]} {
      set end "loop through [$inst getName]"
      break
    }
    dict set visited [$inst getName] 1
    if {[$inst findITerm SCD] ne "NULL"} {
      incr length
      set net [[$inst findITerm SCD] getNet]
      set end "[$inst getName]/SCD is on no net"
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master] && [llength [link_input $inst]] == 1} {
      if {[string match sg13g2_inv* $master]} {
        set inverted [expr {1 - $inverted}]
      }
      set net [[lindex [link_input $inst] 0] getNet]
      set end "[$inst getName]/A is on no net"
    } else {
      set end "[$inst getName] ($master) drives the link"
      break
    }
  }
  if {!$closed} {
    utl::warn FLW 924 "scan chain $chain is open: $end after $length flip-flops from scan_out"
  }
  puts $chain_file "$chain $length $inverted $closed"
  utl::info FLW 925 "scan chain $chain: $length flip-flops, inverted $inverted, closed $closed"
}
puts $chain_file "flops $scan_flops"
close $chain_file
EOF

SCAN_DATABASE=$database \
SCAN_NETLIST=$out/bvt_scan.v \
SCAN_CHAINS=$out/chains.txt \
  openroad -no_init -no_splash -exit -threads 1 "$out/scan_netlist.tcl" > "$out/netlist.log" 2>&1 \
  || { cat "$out/netlist.log" >&2; echo "scan: netlist step failed" >&2; exit 1; }
grep "FLW-092[45]" "$out/netlist.log" || true

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# The Liberty functions give zero-delay models. The integrated clock gate is
# described by a statetable, which yosys leaves out, so it is written here.
TMPDIR=/tmp yosys -q -l "$out/cells.log" -p "
  read_liberty -ignore_miss_func $stdcell_lib
  write_verilog -noattr $out/cells.v"

cat > "$out/clock_gate.v" <<'EOF'
module sg13g2_slgcp_1 (GATE, SCE, CLK, GCLK);
  input  GATE;
  input  SCE;
  input  CLK;
  output GCLK;
  reg    enable;

  always @(*)
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;
endmodule
EOF

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

cd "$root"
verilator --binary --timing -j 4 --threads 1 \
  --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  +define+FUNCTIONAL \
  --top-module bvt_scan_tb --Mdir "$out/obj" -o bvt_scan_sim \
  "$out/cells.v" "$out/clock_gate.v" \
  "$sram_models/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$sram_models/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$out/bvt_scan.v" \
  tests/scan/bvt_scan_tb.sv > "$out/build.log" 2>&1 \
  || { tail -40 "$out/build.log" >&2; echo "scan: verilator build failed" >&2; exit 1; }

"$out/obj/bvt_scan_sim" +chains="$out/chains.txt" | tee "$out/sim.log"
echo "scan: $(( $(date +%s) - start )) s"

if ! grep -q "^SCAN PASS" "$out/sim.log"; then
  echo "scan: shift check failed on $database, see $out/sim.log" >&2
  exit 1
fi
