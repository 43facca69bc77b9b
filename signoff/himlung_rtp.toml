# ============================================================================
# himlung_rtp.toml : top-level sign-off configuration
# ============================================================================

include = "signoff/himlung_rtp.limits.toml"
design  = "design.json"

[files]
synth = "build/himlung_rtp/results/ihp-sg13g2/himlung_rtp/base/1_2_yosys.v"
odb   = "build/himlung_rtp/results/ihp-sg13g2/himlung_rtp/base/6_final.odb"
gds   = "build/himlung_rtp/results/ihp-sg13g2/himlung_rtp/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/himlung_rtp.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/himlung_rtp.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/himlung_rtp.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "rtp_partition"
lef  = "build/rtp_partition/results/ihp-sg13g2/rtp_partition/base/rtp_partition.lef"
gds  = "build/rtp_partition/results/ihp-sg13g2/rtp_partition/base/6_final.gds"
lib  = { slow = "build/rtp_partition/results/ihp-sg13g2/rtp_partition/base/rtp_partition_slow.lib", typical = "build/rtp_partition/results/ihp-sg13g2/rtp_partition/base/rtp_partition_typ.lib", fast = "build/rtp_partition/results/ihp-sg13g2/rtp_partition/base/rtp_partition_fast.lib" }

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { test_se = 0, test_mode = 0 }
ports  = ["test_so*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched by the flow after synthesis"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["func", "bist"]
reason = "asynchronous resets, each released through its own reset synchronizer"
