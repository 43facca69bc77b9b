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
lef  = "build/rtp_partition/results/ihp-sg13g2/rtp_partition/eco/rtp_partition.lef"
gds  = "build/rtp_partition/results/ihp-sg13g2/rtp_partition/eco/6_final.gds"
lib  = { slow = "build/rtp_partition/results/ihp-sg13g2/rtp_partition/eco/rtp_partition_slow.lib", typical = "build/rtp_partition/results/ihp-sg13g2/rtp_partition/eco/rtp_partition_typ.lib", fast = "build/rtp_partition/results/ihp-sg13g2/rtp_partition/eco/rtp_partition_fast.lib" }

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# Five taps on each rail at the north and at the south edge are the only
# feed points: the middle of five equal spans of the outermost TopMetal2
# strap of each rail.  Written by flow/scripts/power_taps.tcl from the
# top's floorplan.
[power]
sources.VDD = [["TopMetal2", 438.86, 47.34], ["TopMetal2", 1316.59, 47.34], ["TopMetal2", 2194.32, 47.34], ["TopMetal2", 3072.05, 47.34], ["TopMetal2", 3949.78, 47.34], ["TopMetal2", 438.86, 2879.34], ["TopMetal2", 1316.59, 2879.34], ["TopMetal2", 2194.32, 2879.34], ["TopMetal2", 3072.05, 2879.34], ["TopMetal2", 3949.78, 2879.34]]
sources.VSS = [["TopMetal2", 438.86, 23.34], ["TopMetal2", 1316.59, 23.34], ["TopMetal2", 2194.32, 23.34], ["TopMetal2", 3072.05, 23.34], ["TopMetal2", 3949.78, 23.34], ["TopMetal2", 438.86, 2903.34], ["TopMetal2", 1316.59, 2903.34], ["TopMetal2", 2194.32, 2903.34], ["TopMetal2", 3072.05, 2903.34], ["TopMetal2", 3949.78, 2903.34]]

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
