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
sources.VDD = [["TopMetal2", 428.11, 47.34], ["TopMetal2", 1284.34, 47.34], ["TopMetal2", 2140.56, 47.34], ["TopMetal2", 2996.78, 47.34], ["TopMetal2", 3853.01, 47.34], ["TopMetal2", 428.11, 2831.34], ["TopMetal2", 1284.34, 2831.34], ["TopMetal2", 2140.56, 2831.34], ["TopMetal2", 2996.78, 2831.34], ["TopMetal2", 3853.01, 2831.34]]
sources.VSS = [["TopMetal2", 428.11, 23.34], ["TopMetal2", 1284.34, 23.34], ["TopMetal2", 2140.56, 23.34], ["TopMetal2", 2996.78, 23.34], ["TopMetal2", 3853.01, 23.34], ["TopMetal2", 428.11, 2807.34], ["TopMetal2", 1284.34, 2807.34], ["TopMetal2", 2140.56, 2807.34], ["TopMetal2", 2996.78, 2807.34], ["TopMetal2", 3853.01, 2807.34]]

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
