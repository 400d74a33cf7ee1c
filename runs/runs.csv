run,date,stage,wns_ns,tns_ns,hold_wns_ns,overflow,drc,cells,area_um2
002_first_layout,2026-12-24,global route (failed),-1.72,,0.05,156380,,131829,3979100
003_control_paths,2026-12-24,placement (scratch),-2.64,-987,,,,,
004_ci_place,2026-12-24,placement,-1.94,-536,,,,89664,
005_placement_density,2026-12-24,global route (failed),0.03,,0.15,149245,,127245,3976530
006_strip_density,2026-12-24,global route (failed),-0.02,,0.15,69629,,130802,3978770
007_builder_east,2026-12-24,global route (failed),-0.63,,0.15,206598,,135565,4035710
008_builder_region,2026-12-24,global route (failed),-1.11,,0.05,197417,,134947,4030440
009_larger_outline,2026-12-24,global route (failed),0.17,,0.15,133793,,139461,4030120
010_tier3_facing,2026-12-24,global route (failed),,,,129596,,,
011a_lane_offsets,2026-12-24,global route (failed),-0.88,-249.5,0.02,168083,,,4025579
011b_tier_gaps,2026-12-24,global route (failed),-1.42,-238.0,0.14,164495,,,4024154
011c_builder_free,2026-12-24,global route (failed),-0.54,-44.8,0.15,200149,,,4026779
011d_register_offsets,2026-12-24,global route (failed),-0.52,-21.2,0.15,107235,,,3965100
012a_fill_copies,2026-12-24,global route (failed),-0.11,-1.0,,158562,,,
012b_fill_copies_held,2026-12-24,global route (failed),-1.33,-488.6,,186084,,,
013_first_routes_a,2026-12-24,detailed route (violations left),,,,107235,36516,,4048012
013_first_routes_b,2026-12-24,detailed route (violations left),,,,171176,509069,,
014_signoff_a,2026-12-24,sign-off FAIL (20 passed; 9 failed),-2.511,-1270,0.051,107235,36516,91296,980310
015_signoff_b,2026-12-24,sign-off FAIL (21 passed; 8 failed),-2.953,-5816,0.091,171176,509069,91109,960168
016_layout_fixes,2026-12-24,detailed route (violations left),-0.02,,0.15,109561,18483,91296,966269
017_revision_b_from_final,2026-12-25,detailed route (violations left),-1.23,,-0.67,180303,490881,,
018_signoff_a,2026-12-25,sign-off FAIL (21 passed; record failed; 8 open),-3.486,,0.062,109561,18483,91296,966269
019_signoff_b,2026-12-25,sign-off FAIL (21 passed; frozen failed on its stale pending row; 8 open),-4.967,,-0.031,180303,490881,113020,991350
020_wire_demand,2026-12-25,analysis of run 016 (no layout),,,,109561,,,
021_port_registers,2026-12-25,global route (step dropped),-0.14,-5.9,0.15,153696,,,
022_valid_pin_copy,2026-12-25,sign-off OPEN (21 passed; 8 open),-1.649,-588.1,0.060,112560,23266,95936,958089
023_west_block_cap,2026-12-25,global route (cap dropped),-5.46,,0.10,233506,,,
024_builder_padding,2026-12-25,global route (padding dropped),-0.13,,0.14,164728,,,
025_revision_b_signoff,2026-12-25,sign-off OPEN (22 passed; 8 open),-3.364,-5479,0.019,199985,352734,114185,973130
026_routed_repair,2026-12-25,repair on the routed database (both rounds undone),-1.688,-1009.3,0.059,,23266,,
027a_revision_b_placement,2026-12-25,global route (repeaters of revision A taken out),-4.71,,,201515,,,
027b_revision_b_placement,2026-12-25,global route (60% strip caps and 150 ps tree leaves added),-2.74,-2761,,191336,,,
027c_revision_b_placement,2026-12-25,global route (placed reset tree added; kept),-4.20,-1380,,183434,,,
028_revision_b_signoff,2026-12-25,sign-off OPEN (22 passed; 8 open),-3.736,-1393,0.079,183434,193896,102586,993702
029_lane_schedule,2026-12-25,analysis of the lane schedule (no layout),,,,,,,
030a_smaller_lane,2026-12-25,global route (lane change taken out),-1.55,,,219104,,90761,3803228
030b_smaller_lane_seed2,2026-12-25,global route (placement seed 2),-1.42,,,205859,,90761,3803228
030c_old_netlist_seed2,2026-12-25,global route (run 022 netlist; placement seed 2),0.03,,,114566,,95948,3840832
030d_no_wire_room,2026-12-25,global route (placement without room for wires),-1.48,,,208322,,90761,3803228
030e_builder_full_height,2026-12-25,global route (builder region; whole west block),-2.40,,,223887,,90761,3803228
030f_builder_south,2026-12-25,global route (builder region below 1140 um),-0.21,,,177244,,90761,3803228
030g_builder_lane1_1500,2026-12-25,global route (builder below 1000 um; lane 1 region to 1500 um),0.03,,,294601,,90761,3803228
030h_builder_lane1_2000,2026-12-25,global route (builder below 1140 um; lane 1 region to 2000 um),-3.97,,,293002,,90761,3803228
030i_lane0_east,2026-12-25,global route (lane 0 region east),-2.64,,,290184,,90761,3803228
030j_lane0_builder,2026-12-25,global route (lane 0 region east; builder below 1140 um),-2.88,,,343873,,90761,3803228
031_revision_b_caps,2026-12-25,sign-off OPEN (22 passed; 8 open),-1.803,-1019,0.070,165809,136532,102586,996139
032_builder_size,2026-12-25,analysis of the builder (no layout),,,,,,,
033a_anchors_022_netlist,2026-12-25,global route (anchors not kept),-0.11,-3.39,,128486,,95948,3840832
033b_anchors_smaller_lane,2026-12-25,global route (anchors not kept),-0.14,-6.90,,177595,,90761,3803228
033c_anchors_smaller_lane_draw2,2026-12-25,global route (anchors not kept),-0.07,-0.25,,178841,,90761,3803228
034a_revision_b_buffers_kept,2026-12-25,detailed route (electrical check only; three inputs still bare),,,,165356,138899,102586,
034_revision_a_tree_leaves,2026-12-25,sign-off stopped (parasitics failed; tree setting taken out),-2.033,-1054,,108470,20586,95936,
034b_revision_b_input_buffers,2026-12-25,sign-off OPEN (23 passed; 7 open),-1.927,-514.8,0.066,161503,137117,102586,1051410
035a_unit_resets_revision_a,2026-12-26,sign-off OPEN (21 passed; 8 open),-3.356,-1018,0.085,74416,32383,95933,953312
035b_unit_resets_revision_b,2026-12-26,sign-off OPEN (23 passed; 7 open),-2.094,-2143,0.094,194413,335921,101506,1027798
036a_histogram_bank_stages,2026-12-26,synthesis and bench (no layout),,,,,,95119,3846129
036b_lane_reads,2026-12-26,synthesis,,,,,,91537,
037a_tiers_seed1,2026-12-26,global route (revision B outline; run 035 netlist),-0.94,,,193905,,95945,
037b_tiers_seed2,2026-12-26,global route (revision B outline; run 035 netlist),-1.45,,,189955,,95945,
037c_stacked_seed1,2026-12-26,global route (revision B outline; run 035 netlist),0.05,,,131248,,95945,
037d_stacked_seed2,2026-12-26,global route (revision B outline; run 035 netlist),0.00,,,133083,,95945,
037e_stacked_grid_108um,2026-12-26,global route (revision B outline; run 035 netlist),0.03,,,112083,,95945,
037f_stacked_grid_density_070,2026-12-26,global route (revision B outline; run 035 netlist),0.03,,,96670,,95945,
039b_channel_23_70um,2026-12-26,global route (revision B outline; run 038 synthesized netlist),0.03,,,110343,,89825,
039c_channel_23_90um,2026-12-26,global route (revision B outline; run 038 synthesized netlist),-0.75,,,125992,,89825,
038_revision_a,2026-12-26,sign-off FAIL (21 passed; goals error on the aspect limit; 7 open),-2.424,-341.2,0.102,77808,13097,89813,983198
039_revision_b,2026-12-26,detailed route and routing ECO (sign-off stopped),0.21,,,127944,78292,,
040_revision_a,2026-12-26,sign-off FAIL (21 passed; clocks failed on a stale pending row; 7 open),-1.656,-88.69,0.050,71613,19961,89813,989349
041_revision_b,2026-12-26,sign-off OPEN (23 passed; 7 open),-1.489,-113.5,0.098,107267,47202,,
042_release_1_0_a,2026-12-26,release 1.0 (commit 8788f64): sign-off OPEN (21 passed; 7 open); --release FAIL; floorplan check failed on its input,-1.656,-88.69,0.050,71613,19961,89813,989349
042_release_1_0_b,2026-12-26,release 1.0 (commit 8788f64): sign-off OPEN (22 passed; 7 open); --release FAIL,-1.489,-113.5,0.098,107267,47202,,
043_soft_channel,2026-12-26,global route (revision B; not taken),0.18,,,112768,,,
044_signed_ages_a,2026-12-27,sign-off OPEN (23 passed; 6 open; pending rows by item); floorplan check failed (starting utilization 52.6%),-1.766,-116.4,0.031,72836,4864,97458,1010104
044_signed_ages_b,2026-12-27,sign-off OPEN (24 passed; 6 open; pending rows by item),-1.303,-192.7,0.059,109404,47124,,1025360
045_gds_antennas_a,2026-12-27,GDS antenna measurement of run 044's layout: 770 islands over the ratio (no new layout),,,,,,,
045_gds_antennas_b,2026-12-27,GDS antenna measurement of run 044's layout: 631 islands over the ratio (no new layout),,,,,,,
