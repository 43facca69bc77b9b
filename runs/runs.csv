run,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
rtp_partition_synth_1,none,rtp_partition,synth,,,,,,,slang inferred a memory for the hit FIFO entries behind per-entry clock gates and memory_map refused it
rtp_partition_synth_2,none,rtp_partition,synth,,,,,,889434,55050 cells without buffers and 9576 registers (SRAMs not counted in the area)
rtp_partition_synth_3,none,rtp_partition,synth,,,,,,873412,52900 cells without buffers and 9396 registers; placed as rtp_partition_place_1
rtp_partition_synth_4,none,rtp_partition,synth,,,,,,644131,38964 cells without buffers and 7234 registers; placed as rtp_partition_place_2
rtp_partition_synth_5,none,rtp_partition,synth,,,,,,731229,42441 cells without buffers and 8773 registers; sized the floorplan of rtp_partition_place_3
rtp_partition_synth_6,none,rtp_partition,synth,,,,,,727514,41759 cells without buffers and 8816 registers; placed as rtp_partition_place_3
himlung_rtp_synth_1,none,himlung_rtp,synth,,,,,,,the partition's SRAM wrappers named macros that synthesis did not know
himlung_rtp_synth_2,none,himlung_rtp,synth,,,,,,389741,18418 cells without buffers and 5527 registers (SRAMs and partitions not counted)
rtp_partition_place_1,none,rtp_partition,place,-1.779,-971.147,-0.364,,,1181886,1800.96 x 1387.26 um core; 53.9% placed; no setup repair; ideal clocks
rtp_partition_place_2,none,rtp_partition,place,-1.350,-414.004,-0.075,,,876812,1585.92 x 1220.94 um core; 53.8% placed; no setup repair; ideal clocks
rtp_partition_place_2_repair,none,rtp_partition,place,-0.218,-1.8,,,,,repair_timing on the legal placement of place_2 as an experiment; +1.1% area; 345 s
rtp_partition_place_3,none,rtp_partition,place,-0.039,-0.348,-0.121,,,951479,1680.00 x 1292.76 um core; 51.4% placed; setup repaired after legalization; ideal clocks
himlung_rtp_place_1,none,himlung_rtp,place,,,,,,,detailed placement failed after repair buffers over the partitions moved up to 627 um
himlung_rtp_place_2,none,himlung_rtp,place,,,,,,,halo blockages and a wider legalizer window; improve_placement still failed with 214 overlaps
himlung_rtp_place_3,none,himlung_rtp,place,-1.774,-149.741,-2.539,,,541602,improve_placement off; own utilization 38.1% against 52%; two TopMetal1 straps overlapped partition edges
himlung_rtp_place_4,none,himlung_rtp,place,-1.627,-6.078,-3.315,,,543563,views of rtp_partition_place_3; setup repaired; own utilization 34.9%; hold from a pre-tree partition view
rtp_partition_synth_7,8075d86,rtp_partition,synth,,,,,,805953,42124 cells without buffers and 8876 registers; four solver contexts per lane
rtp_partition_place_4,8075d86,rtp_partition,place,-0.016,-0.028,-0.190,,,1117698,design area with SRAMs; 51.5% of the 1680.00 x 1292.76 um core; ideal clocks
rtp_partition_cts_1,8075d86,rtp_partition,cts,-0.175,-0.6,0.050,,,1266704,204 balancing and 570 hold buffers; 58.3% of the core; setup repair left 5 endpoints
himlung_rtp_synth_3,a872961,himlung_rtp,synth,,,,,,596218,18677 cells without buffers and 5535 registers (SRAMs and partitions counted in the area)
himlung_rtp_place_5,a872961,himlung_rtp,place,0.024,0.000,-1.125,,,540352,views of rtp_partition_cts_1; own utilization 34.7% against 52%; hold not repaired
