# ----------------------------------------------------------------------------
# bvt.toml
# Sign-off configuration of the base revision
# ----------------------------------------------------------------------------

include = "signoff/bvt.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/bvt/base/1_2_yosys.v"
odb   = "build/flow/results/ihp-sg13g2/bvt/base/6_final.odb"
gds   = "build/flow/results/ihp-sg13g2/bvt/base/6_final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/bvt_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bvt_shift.sdc"]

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
patch   = "tests/faults/xcheck_phase_without_reset.patch"
command = "scripts/run_xcheck.sh"
says    = "XCHECK unknown core control output"
