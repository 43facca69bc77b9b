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
rtp_partition_cts_2,8888da1,rtp_partition,cts,0.002,0.000,0.050,,,1276399,1759.20 x 1353.24 um core; 54% after the tree; one-hot write pointer; test ports free in the flow
rtp_partition_grt_1,8888da1,rtp_partition,grt,,,,,,,global routing stopped in repair with GRT-0183 (heap underflow) on a clock net with the tree's wide-spacing rule
rtp_partition_route_1,none,rtp_partition,route,,,,0,60,,track store below the histogram banks; detailed routing rose from 25 to 60 violations over the track store by iteration 22 and was stopped
rtp_partition_route_2,16cd728,rtp_partition,route,,,,0,0,,SRAMs in one row; 0 violations, then the antenna repair's 48 diodes found no free site among the fillers (DPL-0036)
rtp_partition_route_3,1bc800f,rtp_partition,final,-0.69,-9.62,,0,0,1295584,fillers after routing; 0 violations and 0 antenna misses; flow extraction WNS -0.69 ns on the hit FIFO pop path; 54%
rtp_partition_pass1,1bc800f,rtp_partition,signoff,-1.160,-33.12,-0.046,,0,,signoff on route_3: setup -1.16 ns (80 endpoints) and hold -0.046 ns (4); cap 332.8 fF over 300; test_so unbuffered; 25 checks pass incl. drc lvs ir gatesim mutants; 76.5 mW
himlung_rtp_cts_1,16cd728,himlung_rtp,cts,-3.240,-493.0,-2.725,,,,stock tree: partitions SRAMs and clock gates on one macro tree and the register tree delayed 6 ns; views of rtp_partition_cts_2
himlung_rtp_grt_1,16cd728,himlung_rtp,grt,,,,12320,,,79.38 um spine: 12320 congested gcells at the fifth iteration; stopped
himlung_rtp_cts_2,none,himlung_rtp,cts,-1.699,-376.6,-0.994,,,,hand trunk and the tree builder on the register nets only; window filter flip-flops 3.2 to 6.35 ns
himlung_rtp_cts_3,none,himlung_rtp,cts,,,,,,,partitions held back and the stock tree at 150 um: top registers at 5.97 ns mean against 4.18 for the partitions' flip-flops
himlung_rtp_grt_2,none,himlung_rtp,grt,,,,12509,,,151.20 um spine at density 0.60: 12509 congested gcells at the fifth iteration, in the middle of the column
himlung_rtp_grt_3,none,himlung_rtp,grt,,,,6666,,,density 0.35 with flat queue SRAMs: 6666 congested gcells at the fifth iteration; overflow left at iteration 28 of 30; stopped
himlung_rtp_grt_4,none,himlung_rtp,grt,,,,267,,,queue SRAMs upright: 267 congested gcells at the fifth iteration; stopped at iteration 23 to change the tree
himlung_rtp_cts_4,fc5b511,himlung_rtp,cts,-3.619,-416.4,0.050,,,,tree without insertion delays: top registers 3.18 to 4.74 ns; 6 delay buffers to the partitions' 4.15 ns; setup left on a rebuffer chain
rtp_partition_route_4,1bc800f,rtp_partition,final,-0.73,-9.03,,0,0,1369379,head register RTL (1ea6112); setup margin 0.3 at global route; 0 violations and 0 antenna misses after five antenna rounds; 58%
rtp_partition_pass2,1ea6112,rtp_partition,signoff,-1.167,-27.55,,,,,setup on the head register's next-entry multiplexer (108 endpoints); 22 slew and 9 capacitance misses; recovery -0.267 ns in shift
rtp_partition_eco_1,2bebdc7,rtp_partition,eco,-0.12,-0.12,,0,0,,timing ECO on route_4: repair_design and repair_timing with the flow's extraction and reroute of touched nets; flow WNS -0.727 to -0.12 ns
rtp_partition_signoff,2bebdc7,rtp_partition,signoff,-0.671,-1.824,0.080,,0,1206516,whole run on eco_1: 27 checks pass; slack fails on 28 endpoints; 78.56 mW; recorded in runs/signoff.csv
himlung_rtp_grt_5,2bebdc7,himlung_rtp,grt,,,,0,,,clock nets on Metal4 to TopMetal1 and the channel's strap pair removed: no overflow
himlung_rtp_final,e66d0fc,himlung_rtp,final,,,,0,0,,0 violations after detailed routing and antenna rounds; supply pins restored after routing; views of rtp_partition_route_4
himlung_rtp_signoff,e66d0fc,himlung_rtp,signoff,-11.033,-40.46,-0.016,,,,whole run on himlung_rtp_final: setup hold electrical clocks structure crossings lvs fail; mutants coverage gatesim bench equiv routing antenna ir power pass
himlung_rtp_config,b6d4085,himlung_rtp,signoff,,,,,,,structure crossings power and ir alone with the listed entries and each partition's 78.56 mW: all pass; 324.4 mW; IR drop 0.716%
rtp_partition_place_5,5a6a08e,rtp_partition,place,-0.02,-0.02,,,,1139344,1919.04 x 1323.00 um core (outline); 44.9% placed; RTL of 1ea6112
rtp_partition_grt_2,5a6a08e,rtp_partition,grt,-0.086,,,0,,,global route of place_5: no overflow
himlung_rtp_grt_6,none,himlung_rtp,grt,,,,35722,,,369 um column; queue SRAMs stacked on the column's east side; signals up to TopMetal1; density 0.70; stopped
himlung_rtp_grt_7,none,himlung_rtp,grt,,,,51431,,,signals up to TopMetal2 with 4.8 um TopMetal2 straps; density 0.60; stopped
himlung_rtp_grt_8,none,himlung_rtp,grt,,,,27637,,,queue SRAMs at the west edge on either side of the spine; stopped
himlung_rtp_grt_9,none,himlung_rtp,grt,,,,17342,,,queue SRAMs at the column's north and south ends; stopped
himlung_rtp_grt_10,none,himlung_rtp,grt,,,,17398,,,170.10 um spine and its first 400 um kept free during global placement; stopped
himlung_rtp_grt_11,none,himlung_rtp,grt,,,,457,,,die 4380.96 um wide (452 um column) with 151.20 um spine and 400 um kept free; GRT-0116 at the end
himlung_rtp_grt_12,none,himlung_rtp,grt,-2.24,,0.05,0,,,452 um column and the spine kept free up to the channel: no overflow; slack of its clock tree stage
rtp_partition_route_5,ab14d1a,rtp_partition,final,0.01,0.00,,0,0,,banked hit FIFO RTL (eefd931) on the outline core; global route without overflow; 0 violations; flow extraction setup +0.01 ns
rtp_partition_eco_2,43ec4b7,rtp_partition,eco,-0.54,-15.07,,0,0,,timing ECO on route_5 with hold repair held to the setup margin: 7 buffers; the flow's final report still reads -0.54 ns on a BIST clear path through hold delay cells of the tree stage
himlung_rtp_cts_5,43ec4b7,himlung_rtp,cts,-1.46,,0.05,,,,outline top (452 um column): 6 delay buffers to the partitions' 4.05 ns and 423 cells from leaves.tcl; top registers within 0.173 ns of the target; 44.0% own utilization, column 61.2%
himlung_rtp_grt_13,43ec4b7,himlung_rtp,grt,,,,0,,,make eco-himlung_rtp on the outline: global route without overflow; no repair at this stage (router crash)
rtp_partition_signoff_3,43ec4b7,rtp_partition,signoff,-0.927,-40.52,0.052,,0,1200552,whole run on eco_2: 28 checks pass incl. drc lvs ir electrical gatesim mutants coverage; slack open on 70 endpoints (BIST clear path); 77.45 mW; recorded in runs/signoff.csv
himlung_rtp_final_2,930b220,himlung_rtp,final,-0.13,-0.32,-0.009,0,0,,make on the outline: 0 violations after detailed routing, 0 antenna misses; flow extraction setup -0.13 ns
himlung_rtp_eco_1,930b220,himlung_rtp,eco,,,,,,,ECO without incremental routing: 39 buffers in 30 nets, 38 hold buffers; detailed routing stopped with DRT-0206 (checkConnectivity) on net _10962_
himlung_rtp_base_1,930b220,himlung_rtp,signoff,-0.665,-7.335,-0.035,,,670775,signoff --only (no drc bench gatesim mutants coverage) -D variant=base on final_2: setup -0.665 ns (29), hold -0.035 ns (7), 22 capacitance misses; clocks lvs ir routing antenna crossings structure pass; IR 0.759%; 324.6 mW
rtp_partition_eco_3_timing,cb2190e,rtp_partition,signoff,-0.900,-24.26,0.052,,,,signoff --only parasitics slack electrical clocks on an ECO round that read sign-off's extraction of route_5 but left new nets without parasitics: a new fanout buffer sg13g2_buf_1 on 235 fF (1.48 ns slew) gives -0.900 ns; SRAM A_DOUT[8] 73 fF against 64
himlung_rtp_eco_2,cb2190e,himlung_rtp,eco,,,,0,,,ECO with sign-off's extraction (before -0.665 ns read as sign-off's) and a whole global route without overflow; stopped before detailed routing once new nets were seen to lack parasitics
rtp_partition_route_6,cb2190e,rtp_partition,final,0.01,0.00,,0,0,,make on an empty build folder: route_5 repeated (flow extraction setup +0.01 ns; sign-off's extraction of it reads -0.309 ns in the ECO)
rtp_partition_eco_4,a12bb4b,rtp_partition,eco,0.24,0.00,,0,0,,ECO on sign-off's extraction of route_6 (before -0.309 ns): 6 buffers in 12 nets by repair_design, one SRAM output buffer (A_DOUT[8]), 33 setup buffers, 7 removed, 78 resized, 6 hold buffers; after repair +0.245 ns; 65513 cells locked, max move 31 um; whole global route and detailed route to 0 violations; flow's final report +0.24 ns
rtp_partition_eco_4_timing,a12bb4b,rtp_partition,signoff,0.073,0.00,0.039,,,,signoff --only parasitics slack electrical clocks on eco_4: setup +0.073 ns (func and bist slow), hold +0.039 ns (fast); electrical 28 of 28 and clocks pass; slack fails only on the two pending rows that nothing fails under any more
rtp_partition_eco_4_fig,a12bb4b,rtp_partition,signoff,,,,,,1202100,signoff --only size placement routing power exceptions constrained on eco_4: all pass; 77.475 mW; recorded in runs/signoff.csv
himlung_rtp_final_3,a12bb4b,himlung_rtp,final,-0.98,-3.12,,0,0,,make on an empty build folder with the views of rtp_partition_eco_4: 0 violations after detailed routing; sign-off's extraction reads setup -1.536 ns and hold -0.058 ns in the ECO
himlung_rtp_eco_3,a12bb4b,himlung_rtp,eco,-0.39,-0.39,,0,0,,ECO on sign-off's extraction of final_3: 105 buffers in 105 nets by repair_design, one queue SRAM output buffer, 30 setup buffers, 152 resized, 91 hold buffers; after repair +0.279 ns; 33469 cells locked, max move 25.9 um; whole global route and detailed route to 0 violations; flow's final report -0.39 ns
himlung_rtp_eco_3_timing,a12bb4b,himlung_rtp,signoff,-0.919,-1.177,-0.045,,,,signoff --only parasitics slack electrical clocks on eco_3: setup -0.919 ns on 2 endpoints (config_pending to window filter clock gates), hold -0.045 ns on 1 (fast), 5 slew and 3 capacitance misses; clocks 24 of 24 pass
himlung_rtp_eco2_1,none,himlung_rtp,eco,0.25,0.00,,0,0,,second ECO round on sign-off's extraction of eco_3 with only touched nets rerouted (894): 40 buffers by repair_design, 2 setup and 29 hold buffers; one buffer moved 626.7 um; 0 violations; clk_spine was not among the rerouted nets
himlung_rtp_eco2_1_timing,none,himlung_rtp,signoff,0.165,0.00,0.049,,,,signoff --only parasitics slack electrical clocks -D variant=eco2: setup +0.165 ns, hold +0.049 ns, electrical and clocks pass; parasitics fail: clk_spine has partial parasitics (unrouted or open); not handed off
rtp_partition_signoff_4,a12bb4b,rtp_partition,signoff,0.073,0.00,0.039,,0,1202100,whole run on eco_4: SIGNOFF PASS, 30 checks pass, frozen rebuilt levels faults not applicable; 77.475 mW; excerpt runs/rtp_partition_signoff_4.txt
himlung_rtp_signoff_4,a12bb4b,himlung_rtp,signoff,-0.919,-1.177,-0.045,,0,674810,whole run on eco_3: SIGNOFF FAIL; 27 pass incl. drc lvs ir levels gatesim mutants coverage; slack electrical goals open; record failed (no row for the top in runs/signoff.csv); 320.46 mW; excerpt runs/himlung_rtp_signoff_4.txt
rtp_partition_eco_5,d894b63,rtp_partition,eco,0.24,0.00,,0,0,,make on an empty build folder: base repeats route_6 (flow +0.011 ns) and the ECO repeats eco_4 (flow +0.24 ns); views written again without set_driving_cell (slow view's clock tree paths up to 0.26 ns shorter; LEF unchanged)
rtp_partition_signoff_5,d894b63,rtp_partition,signoff,0.073,0.00,0.039,,0,1202100,whole run on eco_5 with the rate floor and the BIST restart case in the bench: SIGNOFF PASS, 30 checks pass, frozen rebuilt levels faults not applicable; mutant survivors 102 and 106 only; 77.475 mW; record passes; excerpt runs/rtp_partition_signoff_5.txt
himlung_rtp_final_4,d894b63,himlung_rtp,final,-0.41,-0.92,-0.111,0,0,,make on an empty build folder with the views of rtp_partition_eco_5 (written without set_driving_cell): 0 violations after detailed routing; sign-off's extraction reads setup -0.926 ns and hold -0.076 ns in the ECO
himlung_rtp_eco_4,d894b63,himlung_rtp,eco,0.048,0.00,0.027,0,0,,first ECO round on sign-off's extraction of final_4: 124 buffers in 114 nets by repair_design, 26 setup buffers, 151 resized, 83 hold buffers; after repair +0.312 ns; every net rerouted to 0 violations; sign-off's extraction reads setup -0.421 ns and hold +0.002 ns
himlung_rtp_eco2_2,d894b63,himlung_rtp,eco,0.427,0.00,0.020,0,0,,second round on sign-off's extraction of eco_4 with every net rerouted: 54 buffers in 53 nets, 11 setup buffers, 2 removed, 11 resized, 11 hold buffers; after repair +0.316 ns
himlung_rtp_eco2_2_timing,d894b63,himlung_rtp,signoff,0.006,0.00,0.027,,0,,signoff --only parasitics slack electrical clocks on eco2_2: parasitics and clocks pass; 3 capacitance misses (u_seed_loader.part_slot[2] 638.6 fF and place20104 619.9 fF against 600)
himlung_rtp_eco3_1,163a423,himlung_rtp,eco,0.129,0.00,0.019,0,0,,third round on sign-off's extraction of eco2_2 with a 35% slew and capacitance margin and every net rerouted: 104 buffers in 130 nets, 12 resized, 22 hold buffers; setup repair ended at +0.002 ns against its 0.3 ns margin
himlung_rtp_eco3_1_timing,163a423,himlung_rtp,signoff,-0.282,-0.28,0.005,,0,,signoff --only parasitics slack electrical clocks on eco3_1: electrical parasitics clocks pass; setup -0.282 ns on 1 endpoint (hit broadcast through sg13g2_buf_1 repeaters to window filter out_mask[30])
himlung_rtp_eco4_1,2174fac,himlung_rtp,eco,0.280,0.00,0.017,0,0,,fourth round on sign-off's extraction of eco3_1: 17 buffers for 9 fanout misses, 3 cells resized; only the touched nets and the 8 clock trunk nets rerouted (156 nets); a first try stopped in the router's callback on the first resize (signal 11)
himlung_rtp_eco4_1_timing,2174fac,himlung_rtp,signoff,-0.112,-0.11,-0.001,,0,,signoff --only parasitics slack electrical clocks on eco4_1: parasitics electrical clocks pass (no partial extraction with the trunk rerouted); setup -0.112 ns and hold -0.001 ns on 1 endpoint each
himlung_rtp_eco5_1,01ea38b,himlung_rtp,eco,0.435,0.00,0.025,0,0,,fifth round on sign-off's extraction of eco4_1: hold repair first then sizing only with 0.4 ns margin; after repair +0.369 ns and +0.032 ns; 47 nets touched, 20 rerouted with the clock trunk
himlung_rtp_eco5_1_timing,01ea38b,himlung_rtp,signoff,0.360,0.00,0.030,,0,,signoff --only parasitics slack electrical clocks on eco5_1: every item passes (slack fails only on its now empty pending row)
himlung_rtp_signoff_5,363af5e,himlung_rtp,signoff,0.360,0.00,0.030,,0,678734,whole run on eco5_1 with --record: SIGNOFF OPEN, 29 checks pass incl. slack electrical clocks drc lvs ir gatesim mutants levels; goals open (pair rate 0.9327); 320.337 mW; excerpt runs/himlung_rtp_signoff_5.txt
own_checks_eco5_1,363af5e,himlung_rtp,own,,,,,,,make -k handoff-check scan-flush gate-xcheck bist-gate flat-timing clock-tree utilization latency ir-em on eco5_1 and rtp_partition_eco_5: flat timing fails (hold -0.016 ns on 1 endpoint; setup passes), clock tree fails (skew 0.748 ns slow; Metal2 trunk legs 59.64 and 23.94 um), utilization fails (top 44.5%); the rest pass (IR top 0.742%)
flat_eco5_1_diodes,9de780e,himlung_rtp,own,0.096,0.00,0.011,,,,tests/sta/flat_timing.sh on eco5_1 and rtp_partition_eco_5 with netlists written from the databases with antenna diodes: FLAT TIMING PASS; setup +0.096 ns (func slow, inside a partition) and hold +0.011 ns (fast); no partly annotated net (200 before, whose diode pins the SPEF named and the flow's netlist lacked); the -0.016 ns hold of own_checks_eco5_1 came from the missing diode loads
clock_eco5_1_diodes,9de780e,himlung_rtp,own,,,,,,,tests/sta/clock_tree.sh on the same with diodes: CLOCK TREE FAIL; skew 0.748 ns slow (top first 2.903 ns against partition 3 last 3.650 ns); clk_west_pin 59.64 and 23.94 um on Metal2 (clk_east_pin all on Metal4)
himlung_rtp_eco6_1,4470bcb,himlung_rtp,eco,0.430,0.00,,0,0,,sixth round on sign-off's extraction of eco5_1: 216 supply via and Metal5 shapes of the TopMetal1 pairs over the partitions' clock pin columns removed inside the spine; 64 top clock leaves with a register under 3.0 ns buffered (sg13g2_buf_4); design repair 1 buffer for 1 fanout miss; 3 hold buffers; 10 resized; 167 nets touched and 99 rerouted
himlung_rtp_eco6_1_timing,4470bcb,himlung_rtp,signoff,0.351,0.00,0.035,,,,signoff --only parasitics slack electrical clocks on eco6_1: parasitics slack clocks pass; electrical fails on 1 pin (the design repair's sg13g2_buf_1 fanout24477 at 342.7 fF slow against 300 over about 1 mm of wire)
clock_eco6_1,4470bcb,himlung_rtp,own,,,,,,,tests/sta/clock_tree.sh on eco6_1: CLOCK TREE PASS; skew 0.663 ns slow (top first 2.986 ns; partitions last 3.648 ns); both trunk pin nets all on Metal4 (153.12 um each)
flat_eco6_1,4470bcb,himlung_rtp,own,0.097,0.00,0.035,,,,tests/sta/flat_timing.sh on eco6_1: FLAT TIMING PASS; setup +0.097 ns (func slow, inside a partition), hold +0.035 ns (fast)
himlung_rtp_eco6_2,4470bcb,himlung_rtp,eco,0.430,0.00,,0,0,,sixth round again with design repair off: the same 216 supply shapes removed and 64 clock leaves buffered; 3 hold buffers; 10 resized; 165 nets touched and 98 rerouted; detailed route 0 violations
himlung_rtp_eco6_2_timing,4470bcb,himlung_rtp,signoff,0.357,0.00,0.035,,,,signoff --only parasitics slack electrical clocks on eco6_2: every item passes
clock_eco6_2,4470bcb,himlung_rtp,own,,,,,,,tests/sta/clock_tree.sh on eco6_2 and rtp_partition_eco_5: CLOCK TREE PASS; skew 0.663 ns slow (top first 2.986 ns; partitions last 3.648 ns); trunk met (clk_west_pin and clk_east_pin 153.12 um each on Metal4)
flat_eco6_2,4470bcb,himlung_rtp,own,0.097,0.00,0.035,,,,tests/sta/flat_timing.sh on eco6_2 and rtp_partition_eco_5: FLAT TIMING PASS; setup +0.097 ns (func slow, inside a partition), hold +0.035 ns (fast)
m25_mutants,4470bcb,himlung_rtp,signoff,,,,,,,signoff --only mutants on the RTL with the partition symmetry sweep in the core_reset run: PASS; 29 of 30 caught in the full set and 19 of 20 in the control set; survivors 31 and 110 (25 now caught by test=core_reset)
m25_bench,4470bcb,himlung_rtp,signoff,,,,,,,signoff --only lock design bench with the sweep: PASS (bench 47 s)
himlung_rtp_signoff_6,7d6319d,himlung_rtp,signoff,0.357,0.00,0.035,,0,679749,whole run on eco6_2 with --record: SIGNOFF OPEN, 29 checks pass incl. slack electrical clocks drc lvs ir gatesim mutants (survivors 31 and 110) levels; goals open (pair rate 0.9327); 320.408 mW; excerpt runs/himlung_rtp_signoff_6.txt
own_checks_eco6_2,7d6319d,himlung_rtp,own,,,,,,,make -k handoff-check scan-flush gate-xcheck bist-gate utilization latency ir-em on eco6_2 and rtp_partition_eco_5 (flat-timing and clock-tree in flat_eco6_2 and clock_eco6_2; current-density on himlung_rtp_signoff_6 and rtp_partition_signoff_5 worst 30.58% top and 42.00% partition): utilization fails (top 44.6%); every other check passes (IR top 0.748% VDD and 0.745% VSS at the workload; both levels at 1.25 x 0.986%)
clean_c0adb54,c0adb54,both,signoff,,,,,,,make -j2 signoff SIGNOFF_J=4 in a fresh clone with an empty build folder: every netlist and view equal to the working build's; partition SIGNOFF PASS (29 pass, lock not applicable in the clone), top SIGNOFF OPEN (29 pass, goals open on the pair rate, record 22 of 22 figures matched); own checks handoff-check scan-flush gate-xcheck bist-gate flat-timing clock-tree pass; current-density then restarted both whole runs and the repeat was stopped
clean_c0adb54_rest,eaa5c43,both,own,,,,,,,in the same clone after the stop: signoff --only ir on the top (pass), current density 42.00% partition and 30.58% top (pass), utilization partition 53.9% (pass) and top 44.6% (fail), latency 8 (pass), ir-em top 0.748% (pass)
rtp_partition_rec_7,506e178,rtp_partition,bench,,,,,,,signoff --only bench power --record on the balanced workload (specification 12.1): bench passes (pairs_per_kcycle 333.3; random 310.9); power 80.095 mW over the balanced pair window 29724 to 168371 ns; 8 figures written to runs/signoff.csv
himlung_rtp_rec_7,4c35ce6,himlung_rtp,bench,,,,,,,signoff --only bench power --record then --only bench goals --record with macro_mw 80.095: power 331.058 mW; pair_rate_vs_plan 0.9999 and random_pair_rate_vs_plan 0.9327 written (the goals check itself errs there on die_area_um2 which a bench-only run does not measure); rtl_simulation_s 50.0 and 47 s with the machine loaded
macro_power_fail,4c35ce6,himlung_rtp,own,,,,,,,tests/power/macro_power.py on rtp_partition_rec_7: fails with the former 77.475 mW (-3.27%) and with the bench file changed after the run (inputs differ); passes with 80.095 mW
rtp_partition_signoff_7,506e178,rtp_partition,signoff,0.073,0.00,0.039,,0,1202100,whole run on eco_5 with the balanced workload (inputs those of 4c35ce6): SIGNOFF PASS 30 checks pass (lock design bench coverage mutants gatesim drc lvs ir power slack record 22 of 22 among them); power 80.095 mW; IR 0.040%; mutant survivors 102 and 106; lines 95.2% branches 90.9%; rtl_simulation_s 32.6
ir_em_12,4c35ce6,both,own,,,,,,,make ir-em on eco6_2 and eco_5 with the balanced workload's gate-level activity (4000 cycles from the bench's window opening): IR-EM PASS; top 0.750% VDD 0.747% VSS; partition 0.040% and 0.035%; both levels at 1.25 x 0.988% VDD 0.977% VSS; worst via 43.25% (partition VDD) and 30.54% (top VDD); partition 80.19 mW in the window
strict_antenna_eco6,506e178,both,own,,,,,,,kit antenna deck copied at run time with diode credit only for a diode on the net itself (as tests/antenna/strict_antenna.sh writes it) on the eco_5 and eco6_2 GDS: partition 2 gate shapes over 200 (worst 202.0) in 15 min; top 20 (worst 212.5) in 30 min; none above 220
himlung_rtp_signoff_7,4c35ce6,himlung_rtp,signoff,0.357,0.00,0.035,,0,679749,whole run on eco6_2 with the balanced workload: SIGNOFF PASS 31 checks pass (goals: pair_rate_vs_plan 0.9999 and random_pair_rate_vs_plan 0.9327; levels; record 27 of 27); power 331.058 mW; IR 0.785%; mutant survivors 8 31 110 (28 of 30 and 19 of 20 caught); lines 96.3% branches 92.7%; rtl_simulation_s 46.5 with four runs at a time beside the clean-checkout build (39.8 s one after another); an earlier start of the same run was stopped after its LVS check found no finished partition run
current_density_7,4c35ce6,both,own,,,,,,,make current-density on rtp_partition_signoff_7 and himlung_rtp_signoff_7 (balanced workload): worst 43.29% partition VDD Via3 and 31.02% top VSS TopMetal2 at 1.25 x against 60%; pass
himlung_rtp_mut8,ab3f856,himlung_rtp,mutants,,,,,,,signoff --only mutants coverage with short_events led by the 8-track event of partition 3: 29 of 30 and 19 of 20 caught; survivors 31 and 110 only (8 caught in short_events event 2); lines 96.3% branches 92.7%
rtp_partition_mut8,ab3f856,rtp_partition,mutants,,,,,,,signoff --only bench mutants coverage with the same short_events: bench passes; 30 of 30 and 18 of 20 caught; survivors 102 and 106 as before; rtl_simulation_s 34.0
strict_antenna_script,ab3f856,both,own,,,,,,,tests/antenna/strict_antenna.sh on the eco_5 and eco6_2 GDS (excerpt runs/strict_antenna_eco6.txt): STRICT-ANTENNA PASS; partition 2 gates over 200 (202.0) in 806 s; top 20 (212.5) in 2244 s; a first run stopped with no report because KLayout wrote a relative report path beside the input, and the script now passes absolute paths
ci_28d3499,28d3499,both,ci,,,,,,,.ci/run in a fresh clone with an empty HOME beside the clean-checkout layout run: every step passed in 1333 s
clean_4c35ce6,4c35ce6,both,signoff,,,,,,,make -j2 signoff SIGNOFF_J=4 in a fresh clone with an empty build folder as one command (5 h 1 min): netlists and views equal to the working build's; partition SIGNOFF PASS (29 pass) and top SIGNOFF PASS (30 pass; lock not applicable in the clone; record 27 of 27); own checks pass except utilization (top 44.6%); exit status 2
spread_w4,84d020f,himlung_rtp,bench,,,,,,,tb/spread.sh on seeds 2 to 10 (balanced workload and random case; two passes at M = 4): balanced 1.000 at seed 2; 0.989 mean and 0.965 worst over seeds 3 to 10 (seed 6 0.981 against a bound of 0.999; seed 10 0.965 against 0.997); the figures of the workload record section 8 reproduced
start_probe_1,84d020f,himlung_rtp,bench,,,,,,,tb/probe/run.sh on seeds 2 to 10 with the start probe bound into the top: bench figures equal to spread_w4 to the cycle; unused starts in the balanced window 2 (seed 2) 181 (seed 6) 240 (seed 10); each an empty hit FIFO while the dispatcher held its head for another partition; none to the peak finder or a marker or the seed banks; fix (96-entry hit FIFO) in the queue model only: 0.994 at worst
wire_rc_1,cf359a6,himlung_rtp,own,,,,,,,flow/himlung_rtp/wire_rc/correlate.tcl and correlate.py on himlung_rtp_eco6_2 against sign-off's slow extraction (himlung_rtp_signoff_7): 1829 signal nets of 500 um or more extract 1.225 times the platform's capacitance estimate and 0.369 times its resistance (clock 1.281 and 0.433); fit 2.121e-4 pF/um and 7.67e-4 kOhm/um (signal); 95% of nets within 1.317 of the fit; fitted estimate setup +0.162 ns against +0.358 extracted; per endpoint at most 0.31 ns optimistic for 99% (excerpt runs/wire_rc_1.txt)
himlung_rtp_v12_base_timing,cf359a6,himlung_rtp,signoff,-0.926,-5.903,-0.076,,,,signoff --only parasitics slack electrical clocks on the routed base of release 1.2 (himlung_rtp_final_4 flow): setup -0.926 ns on 15 endpoints; hold -0.076 ns on 18 (fast); 27 pins over their capacitance limit (slow); clocks pass
himlung_rtp_stage_1,uncommitted,himlung_rtp,final,-0.309,-0.907,,0,0,,first run of the stage fixes (before cf359a6: no repeater bar in global placement and no Metal2 blockage in the clock pin columns): global route repair completed with 0 overflow and -0.14 ns at global route; 3592 sg13g2_buf_1 from global placement's timing-driven repair; sign-off setup -0.309 ns on 7 endpoints (hit queue to dispatcher); CTS flat estimate skew 0.458 ns; routed flat skew 0.655 ns; both clock pin nets partly on Metal2 (CLOCK TREE FAIL); stopped here
himlung_rtp_stage_2,cf359a6,himlung_rtp,final,-0.010,-0.010,-0.009,0,0,,make gds-himlung_rtp from synthesis: no sg13g2_buf_1 anywhere; CTS flat estimate skew 0.469 ns and insertion 3.687 ns; global route repair completed, 0 overflow, worst slack +0.30 ns at global route; 0 violations after detailed routing; sign-off's extraction (himlung_rtp_new2_timing) setup -0.010 ns on 1 endpoint and hold -0.009 ns on 2 (fast); electrical and clocks pass; flat clock skew 0.593 ns and insertion 3.489 ns; trunk on Metal4 and above (CLOCK TREE PASS); 34 min from synthesis to GDS
himlung_rtp_eco_1,uncommitted,himlung_rtp,eco,,,-0.002,0,0,,(before cf359a6) the one ECO stage on sign-off's extraction of stage_2 with a hold margin of 0.03 ns: 24 hold delay cells and 3 resized; session read setup +0.182 and hold +0.031 ns; sign-off's extraction setup passes and hold -0.002 ns on one queue SRAM data input (fast)
himlung_rtp_eco_2,cf359a6,himlung_rtp,eco,,,-0.001,0,0,,the same with a hold margin of 0.06 ns: 100 hold delay cells; session hold +0.060 ns; sign-off's extraction hold -0.001 ns on the same SRAM input, whose hold in the session came only from its driver net's estimate after delay cells on other loads
himlung_rtp_eco_3,fe10045,himlung_rtp,eco,0.254,0.00,0.059,0,0,,the one ECO stage as handed off: eco/edits.tcl gives 21 macro inputs under 0.06 ns of hold on sign-off's extraction a delay cell of their own; then 85 hold delay cells and 3 resized; 1250 nets touched and 1144 routed again to 0 violations; sign-off's extraction (himlung_rtp_eco_timing): setup +0.254 ns, hold +0.059 ns (fast), electrical and clocks pass; 12 min for the stage
himlung_rtp_signoff_8,fe10045,himlung_rtp,signoff,0.254,0.00,0.059,,0,,whole run on himlung_rtp_eco_3 with --record: SIGNOFF PASS (30 pass; frozen rebuilt faults record not applicable); power 330.070 mW; IR 0.717%; mutant survivors 31 and 110 (96.7%); record rewritten in runs/signoff.csv (excerpt runs/himlung_rtp_signoff_8.txt)
own_checks_eco_3,fe10045,both,own,0.095,,0.038,,,,every own check on himlung_rtp_eco_3 and rtp_partition_eco_5: handoff-check scan-flush gate-xcheck bist-gate latency pass; flat timing setup +0.095 ns hold +0.038 ns; clock tree skew 0.595 ns insertion 3.491 ns (slow) 0.295 and 1.548 ns (fast) trunk met; ir-em top 0.687% (VDD) partition 0.040% both at 1.25 x 0.908%; current density 32.12% (top) and 43.29% (partition, unchanged run); macro-power +0.00%; utilization fails: top 44.0% of 1957665 um2 (column 61.5%)
strict_antenna_eco_3,fe10045,himlung_rtp,own,,,,,,,tests/antenna/strict_antenna.sh on the eco_3 GDS: STRICT-ANTENNA PASS; 8 gate shapes over 200, worst 214.1, none above 220; 1665 s (the partition's GDS is unchanged: 202.0 in strict_antenna_eco6)
wire_rc_2,1d1f3c1,himlung_rtp,own,,,,,,,make wire-rc on himlung_rtp_eco_3 against sign-off's slow extraction (himlung_rtp_signoff_8): signal fit 2.084e-4 pF/um and 7.52e-4 kOhm/um (within 2% of the values used); clock 1.860e-4 and 1.021e-3; fitted estimate setup +0.055 ns against +0.202 in the same session on the extraction; 99% of 356 endpoints at most 0.20 ns optimistic (excerpt runs/wire_rc_2.txt)
rtp_partition_release_13,fe10045,rtp_partition,signoff,,,,,,,signoff run --release on a worktree of fe10045 with the working build: SIGNOFF PASS (30 pass; frozen rebuilt levels faults not applicable) (excerpt runs/rtp_partition_release_1_3.txt)
himlung_rtp_release_13,fe10045,himlung_rtp,signoff,0.254,0.00,0.059,,0,,signoff run --release on a worktree of fe10045 with the working build: SIGNOFF PASS (31 pass; frozen rebuilt faults not applicable; record within 2%); mutant survivors 31 and 110 (excerpt runs/himlung_rtp_release_1_3.txt)
ci_c6f4048,c6f4048,both,ci,,,,,,,.ci/run in a fresh clone with an empty HOME beside the clean-checkout layout run of fe10045: every step passed in 1263 s
clean_fe10045,fe10045,both,signoff,0.254,0.00,0.059,,0,,make -j2 signoff SIGNOFF_J=4 in a fresh clone of fe10045 with an empty build folder as one command (10316 s, 2 h 52 min): netlists and views equal to the working build's; partition SIGNOFF PASS (29 pass) and top SIGNOFF PASS (30 pass; lock not applicable in the clone; record within 2%); own checks pass except utilization (top 44.0%); exit status 2
rtp_partition_cts_3,8fff877,rtp_partition,cts,-1.86,,,,,,first layout of the configuration change: 24 rebuffer cells on the path from hit_valid through the FIFO's push adder into head valid and the sequencer's issue; global route repair stalled at -2.140 ns (0.3 ns margin) after 1140 moves and the run was stopped (runs/config_order.rst section 5)
bench_8fff877,8fff877,both,bench,,,,,,,tb/run.sh: 17 runs pass, among them config_ahead config_boundary seed_bank status_after_update (all four fail on 8e1ad44); 333.3 333.4 and 310.9 pairs per 1000 cycles as before
bench_b2ec838,b2ec838,both,bench,,,,,,,tb/run.sh: 19 runs pass (bist_timing and stall_count added: BIST start 4 core edges at every phase and done at ring edge 414; stalled result port 177 339 448 and 7 hit words by traffic); same rates
latency_b2ec838,b2ec838,himlung_rtp,own,,,,,,,make latency: pair register at 8 cycles at every phase; the solver starts the pair 9 to 23 cycles after the west port (worst 23 at phase 27 of 192 in every partition) against 8; listed in signoff/pending (runs/latency.rst)
ci_95b36fa_mutants,95b36fa,both,ci,,,,,,,make bench-signoff mutants SIGNOFF_J=4 in a fresh clone beside the partition's layout run: bench passes at both levels (12 runs each; 68 s and 65 s in all against the 40 s guidance); top mutants pass with survivors 31 and 101 (runs/mutants.rst section 10); coverage passes
rtp_partition_eco_6,b2ec838,rtp_partition,eco,,,,,0,,layout of the configuration change from synthesis (52905 cells): setup +0.294 after the tree repair; no global route overflow; ECO read -0.676 on the base extraction and estimated +0.378 after repair; every net routed again with antenna rounds of 88 8 and 2; 0 routing violations
rtp_partition_eco_7_trial,b2ec838,rtp_partition,eco,-0.454,,0.063,,,,trial on a copy of the build with the ECO removing 235 rebuffer cells and repairing setup without new buffers: estimated -0.454 after repair (before -0.676); stopped before routing; script not committed
rtp_partition_signoff_8,b2ec838,rtp_partition,signoff,-0.487,-2.531,0.042,,0,1223100,whole signoff run --record on rtp_partition_eco_6: SIGNOFF FAIL on slack alone (10 of 18918 endpoints in solver lane 0 on a row of 24 rebuffer cells); 28 pass; 81.391 mW; mutant survivors 101 105 110 (runs/mutants.rst section 10); bench 62 s (excerpt runs/rtp_partition_signoff_8.txt)
himlung_rtp_stage_3,b2ec838,himlung_rtp,route,,,,0,,,top of the configuration change on the views of rtp_partition_eco_6: 19784 cells synthesized; placed setup -0.52 (partition 2 ready into the seed spine register); CTS flat estimate skew 0.477 ns insertion 4.701 ns (release 1.3: 0.469 and 3.687); global route without overflow and hold repaired; detailed routing reached 48 violations in its second pass and then ran on one worker for over 20 minutes without progress; stopped at 00:43
ci_13026a3_steps,13026a3,both,ci,,,,,,,the steps of make ci run one by one in a fresh clone (SIGNOFF_J 4): early check-placed check-cases model-tests latency-listed pass on 13026a3 and bench-signoff mutants on 95b36fa (ci_95b36fa_mutants); xcheck passes in the working tree; the whole .ci/run was not run
rtp_partition_eco_8,563c33c,rtp_partition,eco,,,,,0,,ECO on the routed base of rtp_partition_eco_6 with setup repair without buffering (126 resized; 39 pin swaps; 12 slew buffers): estimated setup +0.276 and hold +0.063 from -0.676; every signal net routed again to 0 violations after antenna rounds at 95 and 9 violations (runs/closure_6.rst section 2)
rtp_partition_signoff_9,563c33c,rtp_partition,signoff,-0.141,,,,,,whole signoff run --record on rtp_partition_eco_8 stopped after its slack check: lock design size structure placement equiv grid antenna crossings electrical parasitics corners pass; slack fails on 1 of 18918 endpoints (solver lane 3 r1_addend[8]; its driver's net 64 fF on the base and 115 fF after the reroute); record not written
himlung_rtp_stage_3_route,b2ec838,himlung_rtp,route,,,,,48,,detailed route of himlung_rtp_stage_3 again at 4 threads with router seeds 1 and 2 side by side: both 0 violations after the first pass and after the first antenna round (336 violations; 529 diodes); both stopped at 48 violations in the third iteration after the second round (20; 54 diodes) as at 8 threads; stopped (runs/closure_6.rst section 3)
rtp_partition_eco_9,26d50b3,rtp_partition,eco,,,,,0,,ECO on the routed base of rtp_partition_eco_6 by flow/scripts/eco_touched.tcl: setup repair without buffering (estimated +0.276 and hold +0.063 from -0.676); only the 525 touched nets routed again to 0 violations; antenna rounds at 6 violations then clean; the flow's final report +0.46
rtp_partition_signoff_10,26d50b3,rtp_partition,signoff,0.307,0.00,0.065,,0,1221340,whole signoff run --record on rtp_partition_eco_9: SIGNOFF PASS (29 pass; frozen rebuilt levels faults record not applicable); power 81.383 mW; bench runs 61 s; mutant survivors 101 105 110 as before (excerpt runs/rtp_partition_signoff_10.txt)
himlung_rtp_stage_4,7441148,himlung_rtp,route,,,,0,0,,detailed route of himlung_rtp_stage_3's global route with one antenna round (flow/himlung_rtp/route/stage.mk): 0 violations after the first pass and after the round (336 violations; 529 diodes); 20 nets left over the antenna ratio
own_partition_eco_9,4d9046c,rtp_partition,own,,,,,,1221338,flow/check_floorplan.py rtp_partition on the final database of rtp_partition_eco_9 (the partition half of make utilization): PASS with 0 failed; utilization 54.6% of 2538890 um2; chains of 4595 and 4596 scan flip-flops
himlung_rtp_eco_4,26d50b3,himlung_rtp,eco,-0.116,,0.053,,53,,ECO of himlung_rtp_stage_4 on the views of rtp_partition_eco_9: sign-off's extraction of the base read setup -0.757 and hold -0.024; 7 macro input delay cells; 175 hold delay cells; 8 resized; estimated setup -0.116 (core_rst_n to u_result_merger reset pins in the flow mode) and hold +0.053; 1298 touched nets routed to 0 violations; after the first antenna round (63 violations) one router thread ran alone for over 10 minutes at 53 violations in the third iteration; stopped
himlung_rtp_eco_4_trial,26d50b3,himlung_rtp,eco,,,,,0,,trial of himlung_rtp_eco_4 from a copy of the scripts outside the tree with no antenna round: the same repair; 1298 nets routed to 0 violations; written as variant trial (not handed off; its antenna violations stay)
himlung_rtp_signoff_9_trial,524e89e,himlung_rtp,signoff,0.247,0.00,0.057,,0,702700,whole signoff run without --record on himlung_rtp_eco_4_trial (-D variant=trial): SIGNOFF FAIL with 27 passed (slack DRC LVS IR power bench gatesim mutants levels goals among them); antenna fails (63 nets; worst 207.48); electrical fails (6 slew pins up to 2.705 ns against 2.507; 1 pin 608.7 fF against 600); clocks fail (2 pins 151.12 ps against 150 at typ); record fails as the run did not record; power 331.77 mW (excerpt runs/himlung_rtp_signoff_9_trial.txt)
himlung_rtp_eco_4_trial3,d2b7bf2,himlung_rtp,eco,-0.114,,0.053,,,,trial of the top's ECO from a copy of the scripts outside the tree with design repair on (4 slew; 20 fanout and 17 capacitance violations; 45 buffers in 40 nets) and antenna diodes on the ECO's global route (-diode_only -ratio_margin 20: 82 violations; 116 diodes); 2078 nets rerouted; detailed routing stopped at once with DRT-1231 on 6 pins without an access point (two clock buffers among them); not routed
himlung_rtp_eco_5_try1,1f3da3a,himlung_rtp,eco,-0.114,,0.053,,,,top ECO with design repair on (45 buffers in 40 nets) and repair_antennas on the ECO's global route with every placed cell locked: 116 diodes and 0 of the 34047 held cells moved; a clock slew rule on the base extraction put no net on the trunk rule; stopped by hand at the start of detailed routing
himlung_rtp_eco_5_try2,f3f5ae9,himlung_rtp,eco,-0.114,,0.053,,,,as try1 with the nets of each new diode and of every standard cell within one site of it cleared (226 nets; 143 had wires): detailed routing stopped with DRT-1231 on the same six pins as himlung_rtp_eco_4_trial3
exp_eco5_pre_route,f3f5ae9,himlung_rtp,eco,,,,,,,try2 written before its detailed route (a copy of the script outside the tree): the six DRT-1231 cells unchanged and unmoved with their wires kept; no new or resized or moved cell within 3 um and none in their runs of abutting cells; routed again from it with the nets of the named pins cleared: 6 then 1 then 1 pins and stopped at the third try
himlung_rtp_eco_5_try3,f49de5b,himlung_rtp,eco,-0.114,,0.053,,,,as try2 with the route tried again after DRT-1231 and the nets of the named cells cleared: the tries named 6 then 1 then 1 then 7 pins; stopped by hand in the fifth try
exp_eco5_no_design_repair,f49de5b,himlung_rtp,eco,-0.116,,0.053,,,,try3's scripts outside the tree with design repair off and diodes on the global route (100 diodes): DRT-1231 on clkbuf_4_9__f_u_window_filter.gen_box[22].bank_0_clk/X and _23387_/A1 at the first route
exp_antenna_trial,4177583,himlung_rtp,eco,,,,,0,,the ECO's own antenna procedures outside the tree on the layout of himlung_rtp_eco_4_trial: 71 diodes beside the 71 gates of the 63 nets over the ratio; the route went from 1525 violations to 0 in 7 iterations; check_antennas then 0
himlung_rtp_eco_5,4177583,himlung_rtp,eco,-0.114,,0.053,,0,,top ECO round 1 on sign-off's extraction of himlung_rtp_stage_4 (setup -0.757 hold -0.024): 7 SRAM input delay cells; design repair 45 buffers in 40 nets; 175 hold cells; 7 resized; 2078 of 2321 touched nets routed again; route 13653 to 0 violations; antenna rounds of 80 and 8 diodes (77 and 3 nets) each routed to 0; check_antennas 0
himlung_rtp_signoff_10,4177583,himlung_rtp,signoff,,,,,,,whole signoff run with --record on himlung_rtp_eco_5 stopped by hand once round 2 was ready (not recorded): 26 checks pass (antenna slack clocks parasitics routing power ir lvs mutants gatesim among them); electrical fails (part_result_data[15] at 2.606 ns against 2.507 at slow and the diode on it); drc levels goals not finished
himlung_rtp_eco2_5_try1,1ed8538,himlung_rtp,eco,-0.043,,0.047,,0,,top ECO round 2 on sign-off's extraction of himlung_rtp_eco_5 (flow mode setup -0.015 hold +0.047) with the trunk's wires kept: design repair 9 buffers in 12 nets and 1 resized; no hold repair; 277 of 290 touched nets routed again; route 5928 to 0; one antenna round (6 diodes on 5 nets) routed to 0
himlung_rtp_signoff_11_try1,1ed8538,himlung_rtp,signoff,,,,,,,whole signoff run with --record on himlung_rtp_eco2_5_try1 stopped by hand after its first 20 checks (not recorded): parasitics fails with 5 trunk nets partly extracted (core_clk clk_spine clk_east_pin clk_partition_late_net21092 and 21096); electrical slack clocks antenna pass
himlung_rtp_eco2_5,5ad0ced,himlung_rtp,eco,-0.043,,0.047,,0,704475,top ECO round 2 on sign-off's extraction of himlung_rtp_eco_5 with the trunk routed again: design repair 9 buffers in 12 nets and 1 resized; no hold repair; setup estimate -0.043 in the flow mode (core_rst_n to the merger's reset pins); 296 of 309 touched nets routed again; route 5975 to 0; one antenna round (9 diodes on 8 nets) routed 621 to 0; check_antennas 0; the hand-off layout
himlung_rtp_signoff_12,4005619,himlung_rtp,signoff,0.229,0.00,0.044,,0,704475,whole signoff run with --record on himlung_rtp_eco2_5: SIGNOFF PASS (30 pass; frozen rebuilt faults record not applicable); power 336.919 mW; IR 0.849% (VDD); clock slew 126.97 ps; mutant survivors 31 and 101 (96.7%); bench 62 s; DRC 862 rules clean; 34 figures written to runs/signoff.csv (excerpt runs/himlung_rtp_signoff_12.txt)
own_checks_eco2_5,4005619,both,own,0.081,,0.044,,,,every own check on himlung_rtp_eco2_5 and rtp_partition_eco_9: handoff-check scan-flush gate-xcheck bist-gate macro-power (+0.00%) pass; flat timing setup +0.081 ns hold +0.044 ns; clock tree skew 0.622 ns insertion 4.512 ns (slow) 0.289 and 2.017 ns (fast) trunk met; ir-em top 0.814% (VDD) partition 0.056% both at 1.25 x 1.087%; current density 38.75% (top) and 34.78% (partition); utilization fails: top 45.8% of 1957665 um2; latency fails as listed (23 cycles)
strict_antenna_eco_9,19f01de,rtp_partition,own,,,,,,,tests/antenna/strict_antenna.sh on the GDS of rtp_partition_eco_9: fails the bar of 220: 4 gate shapes over 200 (18 items) and all 4 above 220 (253.9 and 226.7 twice each) inside the SRAM of histogram bank 1 (u_histogram.g_bank[1].u_bank.u_macro) 51 um above its B port address pins whose nets carry no diode of their own; deck 1146 s
rebuild_eco_rounds,19f01de,himlung_rtp,eco,,,,,0,,make eco2-himlung_rtp after a comment-only change to both ECO scripts: round 1's DEF netlist SPEF and GDS identical to himlung_rtp_eco_5; round 2's DEF netlist SPEF and SDC identical to himlung_rtp_eco2_5 and its GDS different only in the BGNLIB and 418 BGNSTR time stamps
strict_antenna_eco2_5,19f01de,himlung_rtp,own,,,,,,,tests/antenna/strict_antenna.sh on the GDS of himlung_rtp_eco2_5 (with the partitions' layouts): STRICT-ANTENNA FAIL; 22 gate shapes over 200 (96 items) and 6 above the bar of 220; worst 254.0 inside the queue's mask SRAM (u_hit_queue.u_mask_sram.u_macro) then the partition's 253.9 and 226.7; deck 2557 s
ci_bde38f0,bde38f0,both,ci,,,,,,,.ci/run as one command in a fresh clone with an empty HOME: ci: every step passed in 1555 s (latency as a listed miss)
rtp_partition_eco_10,d823fa7,rtp_partition,eco,0.271,,0.069,0,0,,partition from synthesis in an empty build folder with one diode on each SRAM input net (628 by flow/scripts/sram_pin_diodes.tcl after the global route's repair): no overflow; detailed route 1042 s to 0 violations; antenna rounds of 31 2 and 1 diodes; ECO on the base's extraction (setup -0.687 hold +0.029): 39 buffers in 32 nets and 129 resized (estimate +0.271 hold +0.069); 1197 of 1236 touched nets routed again to 0 violations; one antenna round of 9 diodes on 7 nets
rtp_partition_signoff_11,d823fa7,rtp_partition,signoff,0.298,0.00,0.026,,0,,whole signoff run with --record on rtp_partition_eco_10: SIGNOFF PASS (29 pass; frozen rebuilt levels faults record not applicable); power 81.392 mW; mutant survivors 101 105 110; bench 29.6 s (excerpt runs/rtp_partition_signoff_11.txt)
strict_antenna_eco_10,d823fa7,rtp_partition,own,,,,,,,tests/antenna/strict_antenna.sh on the GDS of rtp_partition_eco_10: STRICT-ANTENNA PASS; 2 gate shapes over 200 (8 items) both at 211.1 inside the track store's SRAM (u_track_store.u_memory.u_macro) and none above the bar of 220; deck 1048 s
ci_6ce9f6a,6ce9f6a,both,ci,,,,,,,.ci/run as one command in a fresh clone with an empty HOME beside the layout runs: ci: every step passed in 1538 s (latency as a listed miss)
himlung_rtp_stage_5,d823fa7,himlung_rtp,route,,,,0,0,,top from synthesis on the views of rtp_partition_eco_10: 616 partition pin diodes and 608 SRAM input diodes after the global route's repair (SRAM diodes below or above the turned SRAMs up to 359 um from their pins); no overflow; detailed route 1141 s to 0 violations; one antenna round of 409 diodes leaving 12 nets over the ratio
himlung_rtp_eco_6,d823fa7,himlung_rtp,eco,0.014,,0.060,,0,,top ECO round 1 on sign-off's extraction of himlung_rtp_stage_5 (setup -0.172 hold -0.058): 1 SRAM input delay cell; 79 design repair buffers; 184 hold buffers; 2 resized for setup (estimate +0.014); 2392 of 2672 touched nets routed again to 0 violations; antenna rounds of 82 and 3 diodes; 0 antenna nets after
himlung_rtp_eco2_6,d823fa7,himlung_rtp,eco,0.001,,0.047,,0,,top ECO round 2 on sign-off's extraction of himlung_rtp_eco_6 (setup by resizing only to 0.1 ns): 8 design repair buffers in 23 nets; no hold repair; nothing resized (worst the seed loader's clock gate enable); 729 of 737 touched nets routed again to 0 violations; one antenna round of 45 diodes
himlung_rtp_signoff_13,6ce9f6a,himlung_rtp,signoff,0.007,0.00,0.047,,0,,whole signoff run with --record on himlung_rtp_eco2_6: SIGNOFF FAIL (29 pass; electrical fails: 4 SRAM input pins over the slew limit at slow: mask SRAM A_BIST_EN and B_BIST_EN 1.078 ns against 1 ns; coordinate SRAM A_DIN[20] and A_MEN over 0.6 ns); setup +0.007 at u_seed_loader.u_loader_gate; power 336.389 mW; IR 0.771%; clock slew 145.77 ps; mutant survivors 31 and 101; bench 47.2 s; 34 figures written to runs/signoff.csv (excerpt runs/himlung_rtp_signoff_13.txt)
strict_antenna_eco2_6,6ce9f6a,himlung_rtp,own,,,,,,,tests/antenna/strict_antenna.sh on the GDS of himlung_rtp_eco2_6 (with the partitions' layouts): STRICT-ANTENNA FAIL; 22 gate shapes over 200 (94 items) and 2 above the bar of 220; worst 238.2 inside the queue's coordinate SRAM; deck 2396 s
own_checks_eco2_6,6ce9f6a,both,own,-0.099,,0.026,,,,own checks on himlung_rtp_eco2_6 and rtp_partition_eco_10: handoff-check scan-flush gate-xcheck bist-gate pass; flat timing fails: setup -0.099 ns (func and bist slow) at u_seed_loader.u_loader_gate from partition 2's seed_ready, hold +0.026 ns (fast); the rest not run (stopped for the rebuild)
