# ============================================================================
# rtp_partition.toml : partition sign-off configuration
# ============================================================================

include = "signoff/rtp_partition.limits.toml"
design  = "designs/rtp_partition.json"

# the routed layout judged: the timing ECO's (eco), or the routed base
# (-D variant=base), whose extraction the ECO stage reads
[vars]
variant = "eco"

[files]
synth = "build/rtp_partition/results/ihp-sg13g2/rtp_partition/base/1_2_yosys.v"
odb   = "build/rtp_partition/results/ihp-sg13g2/rtp_partition/$variant/6_final.odb"
gds   = "build/rtp_partition/results/ihp-sg13g2/rtp_partition/$variant/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/rtp_partition.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rtp_partition.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/rtp_partition.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# The spine registers of the top drive and capture every hit_, seed_, result_
# and bist_ pin.  An input leaves the top half of the 7.27 ns cycle for its
# clock to output and up to 2 mm of repeated wire.  An output leaves the top
# 5.77 ns, since its ready and merge logic runs across the spine in the same
# cycle.
[[timing.port]]
name      = "hit_*"
modes     = ["func", "bist"]
input_ns  = [0.0, 3.635]
output_ns = [0.0, 5.77]

[[timing.port]]
name      = "seed_*"
modes     = ["func", "bist"]
input_ns  = [0.0, 3.635]
output_ns = [0.0, 5.77]

[[timing.port]]
name      = "result_*"
modes     = ["func", "bist"]
input_ns  = [0.0, 3.635]
output_ns = [0.0, 5.77]

[[timing.port]]
name      = "bist_*"
modes     = ["func", "bist"]
input_ns  = [0.0, 3.635]
output_ns = [0.0, 5.77]

[[timing.port]]
name      = "*"
input_ns  = [0.0, 25.0]
output_ns = [0.0, 25.0]
driver    = "sg13g2_buf_4"
load_ff   = 20.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# the hit queue's SRAM, only for the top's testbench around the partition
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# the balanced workload's pair window of the workload run (specification,
# section 12.2), as partition 0 sees it
[power]
workload = "test=workload"
from_ns  = "peak_start_ns"
to_ns    = "peak_end_ns"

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
what   = "constant_output"
names  = ["result_data[18]", "result_data[19]", "result_data[25]", "result_data[26]"]
reason = "bits 19:18 of a result word are reserved and always 0, and bits 26:25 carry the partition number, which the top's merger fills in; the partition sends 0 there"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
modes  = ["func", "bist"]
reason = "asynchronous reset, released through the reset synchronizer"
