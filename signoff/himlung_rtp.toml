# ============================================================================
# himlung_rtp.toml : top-level sign-off configuration
# ============================================================================

include = "signoff/himlung_rtp.limits.toml"
design  = "design.json"

# the top's DRC ran past its time-out at the default (first pass)
patience = 4

# the routed layout judged: the second timing ECO round's (eco2), the
# first round's (-D variant=eco) or the routed base (-D variant=base)
[vars]
variant = "eco2"

[files]
synth = "build/himlung_rtp/results/ihp-sg13g2/himlung_rtp/base/1_2_yosys.v"
odb   = "build/himlung_rtp/results/ihp-sg13g2/himlung_rtp/$variant/6_final.odb"
gds   = "build/himlung_rtp/results/ihp-sg13g2/himlung_rtp/$variant/6_final.gds"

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
# the balanced workload's pair window of the status_poll run, which sends
# the workload first (specification, section 12.2)
workload = "test=status_poll"
from_ns  = "peak_start_ns"
to_ns    = "peak_end_ns"
# each partition draws what its own sign-off run measured on the same
# window; tests/power/macro_power.py fails when the two differ by over 1%
macro_mw.rtp_partition = 81.392
sources.VDD = [["TopMetal2", 438.10, 47.34], ["TopMetal2", 1314.29, 47.34], ["TopMetal2", 2190.48, 47.34], ["TopMetal2", 3066.67, 47.34], ["TopMetal2", 3942.86, 47.34], ["TopMetal2", 438.10, 2831.34], ["TopMetal2", 1314.29, 2831.34], ["TopMetal2", 2190.48, 2831.34], ["TopMetal2", 3066.67, 2831.34], ["TopMetal2", 3942.86, 2831.34]]
sources.VSS = [["TopMetal2", 438.10, 23.34], ["TopMetal2", 1314.29, 23.34], ["TopMetal2", 2190.48, 23.34], ["TopMetal2", 3066.67, 23.34], ["TopMetal2", 3942.86, 23.34], ["TopMetal2", 438.10, 2807.34], ["TopMetal2", 1314.29, 2807.34], ["TopMetal2", 2190.48, 2807.34], ["TopMetal2", 3066.67, 2807.34], ["TopMetal2", 3942.86, 2807.34]]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { test_se = 0, test_mode = 0 }
ports  = ["test_so*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched by the flow after synthesis"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "latch"
names  = ["scan_lockup_latch"]
reason = "the lockup latch that the flow puts between the last chain's core_clk registers and the ring's registers"

[[allow]]
what   = "constant_output"
names  = ["result_data[18]", "result_data[19]"]
reason = "bits 19:18 of a result word are reserved and always 0"

[[allow]]
what   = "unread_input"
names  = ["hit_data[15]", "hit_data[31]", "hit_data[32]", "hit_data[33]", "hit_data[34]", "hit_data[35]", "hit_data[36]", "hit_data[37]", "hit_data[38]", "hit_data[39]", "hit_data[40]", "hit_data[41]", "hit_data[42]", "hit_data[43]", "hit_data[44]", "hit_data[45]", "hit_data[46]", "hit_data[47]", "hit_data[48]", "hit_data[49]", "hit_data[50]", "hit_data[51]", "hit_data[52]", "hit_data[53]", "hit_data[54]", "hit_data[55]", "hit_data[56]", "hit_data[57]", "hit_data[58]", "hit_data[59]", "hit_data[60]", "hit_data[61]", "hit_data[62]"]
reason = "bits 15 and 62:31 of a hit word are ignored by the specification's hit word format"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_bist_control.bist_busy", "u_bist_control.bist_done", "u_bist_control.bist_fail_map", "u_config_ring.bist_request", "u_config_ring.config_request", "u_config_sync.config_ack", "u_config_sync.held"]
reason = "request, acknowledge and status levels of the four-phase handshakes between ring_clk and core_clk, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_config_ring.config_offer"]
to     = ["u_config_sync.config_word"]
reason = "the ring holds the offered configuration word while its request is high, and the core captures it only once the request has passed its synchronizer"

[[crossing]]
scheme = "static"
from   = ["test_si"]
to     = ["u_partition_*.test_si"]
reason = "scan input, a static level outside shift, where test_se deselects every scan input it reaches"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["func", "bist"]
reason = "asynchronous resets, each released through its own reset synchronizer"
