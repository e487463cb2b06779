# ============================================================================
# snf_part.toml : sign-off configuration of the partition
# ============================================================================

include = "signoff/snf_part.limits.toml"
design  = "designs/snf_part.json"

[files]
synth = "build/snf_part/1_synth.v"
odb   = "build/snf_part/6_final.odb"
gds   = "build/snf_part/6_final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["sdc/snf_part_func.sdc", "sdc/snf_part_func_case.sdc"]

[[mode]]
name = "shift"
sdc  = ["sdc/snf_part_shift.sdc", "sdc/snf_part_scan.sdc"]

# ---------------------------------------------------------------- port budgets
# Every partition port is registered on both sides of the boundary, so each
# side takes half the period. The reset and scan controls come straight from
# the top's synchronizer and pins and keep a quarter, leaving the rest to
# their trees inside the partition.
[[timing.port]]
name      = "rst_n"
input_pct = [0.0, 25.0]
driver    = "sg13g2_buf_4"
against   = "mean"

[[timing.port]]
name      = "scan_en"
input_pct = [0.0, 25.0]
driver    = "sg13g2_buf_4"
against   = "mean"

[[timing.port]]
name      = "scan_mode"
input_pct = [0.0, 25.0]
driver    = "sg13g2_buf_4"
against   = "mean"

[[timing.port]]
name       = "*"
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver     = "sg13g2_buf_4"
load_ff    = 15
against    = "mean"

# ---------------------------------------------------------------- macros
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# The top's output buffer, simulated by the top-level bench that tests the
# partition where it stands
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by the flow after synthesis"
