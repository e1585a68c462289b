# ----------------------------------------------------------------------------
# bvt_eco.toml
# Sign-off configuration of the timing ECO revision
# ----------------------------------------------------------------------------

include = "signoff/bvt_eco.limits.toml"
design  = "design.json"
patience = 4

# the base flow in build/flow and the ECO's last round in build/eco by
# default; another base with -D base=build/other, the first round with
# -D variant=eco_1
[vars]
base    = "build/flow"
eco     = "build/eco"
variant = "eco"

[files]
synth = "$base/results/ihp-sg13g2/bvt/base/1_2_yosys.v"
odb   = "$eco/results/ihp-sg13g2/bvt/$variant/6_final.odb"
gds   = "$eco/results/ihp-sg13g2/bvt/$variant/6_final.gds"

# ============================================================================
# Frozen since the base
# ============================================================================

# Placement is left out, because the ECO may move up to 3% of the cells.
# scripts/check_macros_frozen.tcl holds the macros to the base instead.
[frozen]
start  = "$base/results/ihp-sg13g2/bvt/closed/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]
reason = "the second stepping is re-signed by a timing ECO on the routed base, which resizes cells and adds buffers only"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/eco/bvt_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/eco/bvt_shift.sdc"]

# ============================================================================
# Ports outside the locked functional budgets
# ============================================================================

# Scan ports shift at 25 MHz and get 40% of the period on each side.
[[timing.port]]
name       = "scan_*"
input_pct  = [0, 40]
output_pct = [0, 40]
driver     = "sg13g2_buf_2"
load_ff    = 20

# Functional ports keep their budgets while the chains shift.
[[timing.port]]
name      = "me_*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "sg13g2_buf_2"
load_ff   = 20

[[timing.port]]
name      = "ip_*"
modes     = ["shift"]
input_ns  = [0.0, 3.7]
output_ns = [0.0, 3.7]
driver    = "sg13g2_buf_2"
load_ff   = 20

[[timing.port]]
name      = "fab_*"
modes     = ["shift"]
input_ns  = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver    = "sg13g2_buf_2"
load_ff   = 20

# Clock, reset and test inputs carry no budget, only the driver.
[[timing.port]]
name   = "clk_*"
driver = "sg13g2_buf_2"

[[timing.port]]
name   = "rst_*"
driver = "sg13g2_buf_2"

[[timing.port]]
name   = "test_mode"
driver = "sg13g2_buf_2"

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by the flow after global placement"

# ============================================================================
# Structure
# ============================================================================

[[allow]]
what   = "unread_input"
names  = ["fab_rd_last"]
reason = "frames on the fabric read stream are found by their header beats"

[[allow]]
what   = "unread_input"
names  = ["me_data[36]", "me_data[37]", "me_data[38]", "me_data[39]", "me_data[40]", "me_data[41]", "me_data[42]", "me_data[43]", "me_data[44]", "me_data[45]", "me_data[46]", "me_data[47]", "me_data[48]", "me_data[49]", "me_data[50]", "me_data[51]", "me_data[52]", "me_data[53]", "me_data[54]", "me_data[55]", "me_data[56]", "me_data[57]"]
reason = "the foreground vector travels in the block packet, but only the foreground error enters the update rule"

[[allow]]
what   = "unread_input"
names  = ["me_data[58]", "me_data[59]", "me_data[60]", "me_data[61]", "me_data[62]", "me_data[63]", "me_data[68]"]
reason = "bits that both packet types leave unused"

# ============================================================================
# Clock domain crossings
# ============================================================================

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_core_n", "rst_fab_n"]
to     = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2", "u_fab_reset_sync.stage1", "u_fab_reset_sync.stage2"]
reason = "each reset pin is asserted asynchronously and released through the two-flop reset synchronizer of its own clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_egress.write_pointer_gray", "u_egress.write_pointer[3]", "u_egress.read_pointer_gray", "u_egress.read_pointer[3]",
          "u_prefetch.write_pointer_gray", "u_prefetch.read_pointer_gray"]
reason = "Gray-coded FIFO pointers, each bit into a two-flop synchronizer; the top bit of the egress pointers is shared by the binary and Gray registers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_egress.u_core_reset.flag", "u_egress.u_fab_reset.flag", "u_prefetch.u_core_reset.flag", "u_prefetch.u_fab_reset.flag",
          "u_fab_reset_sync.stage2"]
reason = "crossing reset flags of the handshake, and the fabric reset state that clears the field tag counter, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_egress.gen_word[*].stored_beat", "u_egress.gen_word[*].stored_last", "u_egress.gen_word[*].stored_header"]
to     = ["u_egress.fab_wr_data", "u_egress.fab_wr_last", "u_egress.beat_header"]
reason = "egress FIFO words, read only after the synchronized write pointer shows them written"

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ============================================================================
# Own checks, seen to fail on a planted fault
# ============================================================================

[[fault]]
name    = "phase_without_reset"
patch   = "tests/cases/xcheck_phase_without_reset.patch"
command = "scripts/run_xcheck.sh"
says    = "XCHECK unknown core control output"

# ============================================================================
# Decks
# ============================================================================

# The kit's extra rules took an hour on this die and found nothing in run 04,
# so they are left out as at a release of over 10,000 cells.
[decks]
extra_rules = false
