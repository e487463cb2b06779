# ============================================================================
# snf_top.toml : sign-off configuration of the top level
# ============================================================================

include = "signoff/snf_top.limits.toml"
design  = "designs/snf_top.json"

[files]
synth = "build/snf_top/synth/snf_top.v"
odb   = "build/snf_top/final/snf_top.odb"
gds   = "build/snf_top/final/snf_top.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["sdc/snf_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["sdc/snf_top.sdc", "sdc/snf_top_scan.sdc"]

# ---------------------------------------------------------------- macros
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "snf_part"
lef  = "build/snf_part/views/snf_part.lef"
gds  = "build/snf_part/final/snf_part.gds"
lib  = { slow = "build/snf_part/views/snf_part_slow.lib", typical = "build/snf_part/views/snf_part_typ.lib", fast = "build/snf_part/views/snf_part_fast.lib" }

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by the flow after synthesis"
