# ============================================================================
# snf_part.toml : sign-off configuration of the partition
# ============================================================================

include = "signoff/snf_part.limits.toml"
design  = "designs/snf_part.json"

# In two whole sign-off runs beside a flow run, the rtl check paired only
# part of the delay lines' registers and failed (480 and 481 registers);
# alone on the same layout it paired them all and passed in 640 s. Every
# tool's time-out is tripled, as at the top.
patience = 3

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

# ---------------------------------------------------------------- coverage exclusions
[[coverage.exclude]]
module = "snf_reorder"
text   = ["if (bin_im == -16'sd32768)", "conj_im = mirror_pipe[1] ? -16'sd32767 : 16'sd32767;"]
reason = "No bin reaches the conjugation with an imaginary part of -32768. Bins 0 and N/2 of a real block are real, and bin k of a block of 16-bit samples has an imaginary part of at most 32768 x (1/N) x sum |sin(2 pi k n / N)|, which is 20,857 at N = 128 (checked with the model at every k). Masking only attenuates."

[[coverage.exclude]]
module = "snf_tracker_logpow"
text   = ["else if (unscaled > 14'sd4095)"]
reason = "The level never exceeds 4095. The power of a 16+16-bit bin is at most 2^31, so Lm is at most 64 x 31 = 1,984, and 128 x (L_STAGES - h) adds at most 896 at N = 128 (1,024 at N = 256)."

[[coverage.exclude]]
module = "snf_rstsync"
text   = ["assign rst_out_n  = scan_mode ? rst_in_n : stage3;", "assign rst_copy_n = scan_mode ? rst_in_n : stage3_copy;", "assign rst_out_n  = scan_mode ? rst_in_n : stage2;"]
reason = "scan_mode is a static test input that mode func holds at 0, and every bench run stands in mode func. The bypasses act only in shift mode, where the scan shift simulation of the netlists drives them."
