# ============================================================================
# snf_top.toml : sign-off configuration of the top level
# ============================================================================

include = "signoff/snf_top.limits.toml"
design  = "designs/snf_top.json"

[files]
synth = "build/snf_top/1_synth.v"
odb   = "build/snf_top/6_final.odb"
gds   = "build/snf_top/6_final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["sdc/snf_top_func.sdc", "sdc/snf_top_func_case.sdc"]

[[mode]]
name = "shift"
sdc  = ["sdc/snf_top_shift.sdc", "sdc/snf_top_scan.sdc"]

# ---------------------------------------------------------------- port budgets
# The specification's budgets bind the functional ports. Scan ports, and in
# shift mode every port, get half the period of their clock.
[[timing.port]]
name       = "scan_*"
modes      = ["func"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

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
gds  = "build/snf_part/6_final.gds"
lib  = { slow = "build/snf_part/views/snf_part_slow.lib", typical = "build/snf_part/views/snf_part_typ.lib", fast = "build/snf_part/views/snf_part_fast.lib" }

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by the flow after synthesis"
