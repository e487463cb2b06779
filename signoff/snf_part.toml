# ============================================================================
# snf_part.toml : sign-off configuration of the partition
# ============================================================================

include = "signoff/snf_part.limits.toml"
design  = "designs/snf_part.json"

[files]
synth = "build/snf_part/synth/snf_part.v"
odb   = "build/snf_part/final/snf_part.odb"
gds   = "build/snf_part/final/snf_part.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["sdc/snf_part.sdc"]

[[mode]]
name = "shift"
sdc  = ["sdc/snf_part.sdc", "sdc/snf_part_scan.sdc"]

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
