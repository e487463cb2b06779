# ============================================================================
# snf_top.toml : sign-off configuration of the top level
# ============================================================================

include = "signoff/snf_top.limits.toml"
design  = "designs/snf_top.json"

# The top's core is about 14 mm2, and its DRC and LVS run in tiles for
# over an hour: every tool's time-out is tripled.
patience = 3

[files]
synth = "build/snf_top/1_synth.v"
odb   = "build/snf_top/6_final.odb"
gds   = "build/snf_top/6_final.gds"

# ---------------------------------------------------------------- decks
# The kit's main rules run on the whole top. Its extra rules are left out,
# as a release run leaves them out for a design of over 10,000 cells; the
# partition's own DRC runs them.
[decks]
extra_rules = false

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

# ---------------------------------------------------------------- structure
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latch that the stitcher puts where a chain passes from one clock tree to another"

[[allow]]
what   = "latch"
names  = ["u_merge.g_queue*"]
reason = "the merge's beat queues are latch entries, each open while core_clk is low in the cycle that it captures a beat (SNF Specification, section 4.6)"

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp*", "s_axi_rresp*"]
reason = "every access gets the OKAY response (SNF Interface Specification, section 3)"

[[allow]]
what   = "unread_input"
names  = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "registers sit at word addresses and address bits 1:0 are ignored (SNF Interface Specification, section 3)"

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_rstsync.stage1_reg"]
modes  = ["func"]
reason = "asynchronous core reset, released through a two-flop synchronizer (SNF Specification, section 8)"

[[crossing]]
scheme = "reset"
from   = ["axi_rst_n"]
to     = ["u_axi_rstsync.stage1_reg"]
modes  = ["func"]
reason = "asynchronous AXI reset, released through a two-flop synchronizer (SNF Specification, section 8)"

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
