level,run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,hold_buffers,commit,record
dtc_tile,001,synth,1.0,0.0,,,,1720.9,,d287b09,001_first_synthesis.rst
dtc_top,001,synth,5.0,0.0,,,,,,d287b09,001_first_synthesis.rst
dtc_tile,002,place,48.2,0.0,16.0,,,2242.0,,acbc153,002_tile_place.rst
dtc_top,003,place,-264.9,-253415.1,36.7,0,,54712.2,,9de5098,003_top_place.rst
dtc_top,004,grid,,,,,,,,9de5098,004_top_grid_drop.rst
dtc_top,005,bench,,,,,,,,a872f8b,005_bench_mutants.rst
dtc_tile,010,route,27.9,0.0,8.5,0,0,2332.0,,58982d3,010_tile_route.rst
dtc_tile,011,signoff,31.7,0.0,6.5,0,0,2332.0,,58982d3,011_tile_signoff_first.rst
dtc_tile,012,signoff,36.9,0.0,13.3,0,,2348.7,,4c58377,012_tile_hold_margin.rst
dtc_tile,013,signoff,36.9,0.0,13.3,0,0,2348.7,,4c58377,013_tile_signoff_record.rst
dtc_tile,014,signoff,,,,,,2348.7,,a872f8b,014_tile_function_rerun.rst
dtc_tile,015,signoff,36.9,0.0,13.3,0,0,2348.7,,ff0ec61,015_tile_signoff_open.rst
dtc_top,020,cts,19.7,0.0,10.6,0,0,,,ff0ec61,020_top_clock_tree.rst
dtc_top,021,route,30.8,0.0,10.8,0,0,,,ff0ec61,021_top_west_channel.rst
dtc_top,022,route,30.8,0.0,10.8,0,0,4887.8,,ff0ec61,022_top_route.rst
dtc_tile,016,bench,,,,,,,,ff0ec61,016_tile_bench.rst
dtc_top,023,signoff,23.4,,10.3,0,0,,,1f13463,023_top_signoff_first.rst
dtc_top,024,route,15.5,0.0,10.4,0,0,,,f96c7a7,024_top_final_views.rst
dtc_top,024,signoff,8.4,0.0,3.0,0,0,4870.7,,5d41041,024_top_final_views.rst
dtc_tile,017,signoff,36.9,0.0,13.3,0,,2348.7,,482b79d,017_tile_signoff_pass.rst
dtc_top,018,bench,,,,,,,,99b2005,018_bench_faults.rst
dtc_top,025,signoff,8.4,0.0,3.0,0,0,4870.7,,b5c4b36,025_top_signoff_levels.rst
dtc_top,026,checks,13.2,0.0,-6.1,,,,,b5c4b36,026_own_checks.rst
dtc_top,027,route,6.5,0.0,10.2,0,0,5105.3,,0b87d18,027_top_tile_hold.rst
dtc_tile,028,signoff,36.9,0.0,13.3,0,,2348.7,,03c9a7a,028_final_signoff.rst
dtc_top,028,signoff,9.4,0.0,9.6,0,0,5105.3,,03c9a7a,028_final_signoff.rst
dtc_tile,029,signoff,36.9,0.0,13.3,0,,2348.7,,db78ead,029_signoff_pass.rst
dtc_top,029,signoff,9.4,0.0,9.6,0,0,5105.3,,db78ead,029_signoff_pass.rst
dtc_top,035,synth,1.0,0.0,,,,,,eb55fb1,035_egress_stage.rst
dtc_top,035,bench,,,,,,,,eb55fb1,035_egress_stage.rst
dtc_tile,036,bench,,,,,,,,b4ef4f5,036_tile_own_bench.rst
dtc_tile,034,eco,31.4,0.0,13.2,0,0,2348.7,,cc0ccf5,034_eco_stage.rst
dtc_top,034,eco,6.5,0.0,10.2,0,0,5105.3,,cc0ccf5,034_eco_stage.rst
dtc_tile,034,eco trial,40.3,0.0,21.3,0,0,2422.7,,cc0ccf5,034_eco_stage.rst
dtc_top,034,eco trial,10.5,0.0,17.9,0,0,5223.9,,cc0ccf5,034_eco_stage.rst
dtc_tile,034,signoff timing,36.9,0.0,13.3,,,2348.7,,03c82c5,034_eco_stage.rst
dtc_top,034,signoff timing,9.4,0.0,9.6,,,5105.3,,03c82c5,034_eco_stage.rst
dtc_top,037,handoff,8.9,0.0,10.2,,,,,4c04171,037_faults_handoff.rst
dtc_top,031,route,-1.0,,10.5,0,0,,,5bba497,031_top_clock_spine.rst
dtc_top,031,signoff,-15.9,-15.9,10.3,0,0,,,5bba497,031_top_clock_spine.rst
dtc_tile,032,route,20.2,0.0,11.7,0,,2439.0,,58842bc,032_tile_clock_root.rst
dtc_top,033,route,29.0,0.0,18.7,0,0,5265.4,,c850c40,033_top_clock_margins.rst
dtc_top,033,signoff,31.5,0.0,17.8,0,0,5265.4,,c850c40,033_top_clock_margins.rst
dtc_top,033,checks,29.8,0.0,13.6,,,,,c850c40,033_top_clock_margins.rst
dtc_top,038,signoff timing eco 3/3,4.4,0.0,16.5,,,,,0047b43,038_top_eco_margins.rst
dtc_top,038,signoff timing eco 25/25,8.0,0.0,26.0,,,,,0047b43,038_top_eco_margins.rst
dtc_top,038,signoff timing eco 45/25,23.1,0.0,27.3,,,,,e7b073e,038_top_eco_margins.rst
dtc_tile,039,signoff,36.9,0.0,13.3,0,,2348.7,,e7b073e,039_release.rst
dtc_top,039,signoff,23.1,0.0,27.3,0,0,5796.2,,e7b073e,039_release.rst
dtc_top,039,checks,23.1,0.0,13.6,,,,,e7b073e,039_release.rst
dtc_top,039,drc seeds 2 and 3,,,,,0,,,e7b073e,039_release.rst
dtc_tile,039,release,36.9,0.0,13.3,0,,2348.7,,ed597ef,039_release.rst
dtc_top,039,release faults fail,23.1,0.0,27.3,0,0,5796.2,,ed597ef,039_release.rst
dtc_top,039,release,23.1,0.0,27.3,0,0,5796.2,,ddceaf8,039_release.rst
dtc_tile,040,signoff slack and power,36.9,0.0,13.3,,,2348.7,959,bec62db,040_agreement_power.rst
dtc_top,040,signoff slack and power,23.1,0.0,27.3,,,5796.2,10759,bec62db,040_agreement_power.rst
dtc_top,041,5_4_eco build O,44.2,0.0,12.9,0,,4400.3,2526,c82ff23,041_margins_and_causes.rst
dtc_tile,043,4_2_repair,27.6,0.0,15.0,,,2386.0,1205,c82ff23,043_release_layouts.rst
dtc_tile,043,5_1_route_global,22.5,0.0,15.0,0,,2402.3,1385,c82ff23,043_release_layouts.rst
dtc_tile,043,6_final,30.2,0.0,14.9,0,0,2417.0,1568,c82ff23,043_release_layouts.rst
dtc_tile,043,signoff,30.6,0.0,14.9,0,0,2417.0,1568,c82ff23,043_release_layouts.rst
dtc_top,043,4_1_cts,8.3,0.0,14.1,,,4250.7,991,c82ff23,043_release_layouts.rst
dtc_top,043,5_1_global_route,44.3,0.0,14.0,0,,4400.3,2526,c82ff23,043_release_layouts.rst
dtc_top,043,5_4_eco,44.2,0.0,12.9,0,0,4400.3,2526,c82ff23,043_release_layouts.rst
dtc_top,043,signoff,46.1,0.0,12.9,0,0,4400.3,2526,c82ff23,043_release_layouts.rst
dtc_tile,044,release,30.6,0.0,14.9,0,0,2417.0,1568,b4d2b22,044_release.rst
dtc_top,044,release,46.1,0.0,12.9,0,0,4400.3,2526,b4d2b22,044_release.rst
dtc_top,045,ir,,,,,,,,b4d2b22,045_top_drop.rst
dtc_top,046,5_4_eco,44.2,0.0,12.9,0,0,4400.3,2526,4bd42dc,046_sram_gates.rst
dtc_top_eco,046,6_1_sram_gates,43.8,0.0,12.9,0,0,4402.6,2526,4bd42dc,046_sram_gates.rst
dtc_tile,047,signoff,30.6,0.0,14.9,0,0,2417.0,1568,61e08df,047_eco_signoff.rst
dtc_top_eco,047,signoff,45.7,0.0,12.9,0,0,4402.6,2526,61e08df,047_eco_signoff.rst
dtc_tile,048,release,30.6,0.0,14.9,0,0,2417.0,1568,5a4a87d,048_release.rst
dtc_top,048,signoff,46.1,0.0,12.9,0,0,4400.3,2526,5a4a87d,048_release.rst
dtc_top_eco,048,release,45.7,0.0,12.9,0,0,4402.6,2526,5a4a87d,048_release.rst
dtc_top_eco,049,hold buffers,,,12.9,,,,2526,5a4a87d,049_hold_buffers.rst
dtc_tile,050,bench,,,,,,,,87de468,050_tile_bench.rst
dtc_top,051,bench,,,,,,,,c42bf05,051_top_bench.rst
dtc_tile,052,release,30.6,0.0,14.9,0,0,2417.0,1568,083770f,052_release.rst
dtc_top,052,release,46.1,0.0,12.9,0,0,4400.3,2526,083770f,052_release.rst
dtc_top_eco,052,release,45.7,0.0,12.9,0,0,4402.6,2526,083770f,052_release.rst
dtc_tile,053,drc rest,,,,,0,,,e4a17c0,053_drc_windows.rst
dtc_top_eco,053,drc rest,,,,,0,,,c228e30,053_drc_windows.rst
dtc_tile_spares,054,7_1_spares,30.6,0.0,14.9,0,0,2435.1,1568,a9c3e0f,054_tile_spares.rst
dtc_tile_spares,054,signoff,30.6,0.0,14.9,0,0,2435.1,1568,96def64,054_tile_spares.rst
dtc_top_spares,055,7_1_spares,45.6,0.0,12.9,0,0,4474.7,2526,a9c3e0f,055_top_spares.rst
dtc_top_metal,056,metal_02,45.6,0.0,12.9,,,4471.7,2526,66cb249,056_metal_02.rst
dtc_top_metal,056,metal_02 released start,43.6,0.0,12.9,,,4474.7,2526,3780533,056_metal_02.rst
dtc_tile_spares,057,release,30.6,0.0,14.9,0,0,2435.1,1568,bb77c3e,057_release.rst
dtc_top_spares,057,release,45.6,0.0,12.9,0,0,4474.7,2526,bb77c3e,057_release.rst
dtc_top_metal,057,release,45.4,0.0,12.9,0,0,4474.7,2526,bb77c3e,057_release.rst
dtc_tile_g12,058,bench,,,,,,,,6adc22b,058_g12_benches.rst
dtc_top_g12,058,bench,,,,,,,,6adc22b,058_g12_benches.rst
dtc_top_spares,059,signoff timing,45.6,0.0,12.9,,,4474.7,2526,d8d3d14,059_flow_spread.rst
dtc_tile_g12,060,3_3_place,13.7,0.0,,,,2270.6,0,16fff7a,060_g12_tile.rst
dtc_tile_g12,060,4_2_repair,19.3,0.0,15.0,,,2480.0,1476,16fff7a,060_g12_tile.rst
dtc_tile_g12,060,5_1_route_global,19.1,0.0,15.0,,,2500.2,1664,16fff7a,060_g12_tile.rst
dtc_tile_g12,060,6_final,25.5,0.0,13.7,,0,2500.2,1664,16fff7a,060_g12_tile.rst
dtc_tile_g12,060,signoff,25.7,0.0,13.6,,0,2500.2,1664,7435cd4,060_g12_tile.rst
dtc_top_g12,061,5_4_eco round A,-7.6,-155.8,14.0,0,0,4490.9,3356,adaab1b,061_g12_top_rounds.rst
dtc_top_g12,061,5_4_eco round B,7.3,0.0,12.8,0,0,4292.4,895,e9c0a2a,061_g12_top_rounds.rst
dtc_top_g12,061,5_4_eco round C,6.9,0.0,13.0,0,0,4292.4,895,e9c0a2a,061_g12_top_rounds.rst
dtc_top_g12,061,5_4_eco round D,22.3,0.0,12.9,0,0,4314.2,1335,7435cd4,061_g12_top_rounds.rst
dtc_top_g12,061,5_4_eco round F,22.8,0.0,12.6,0,0,4298.8,1180,0124917,061_g12_top_rounds.rst
dtc_top_g12,061,5_4_eco round H,22.1,0.0,13.6,0,0,4301.5,1366,36505c9,061_g12_top_rounds.rst
dtc_top_g12,061,5_4_eco round I,22.1,0.0,15.1,0,0,4290.4,1249,84bd123,061_g12_top_rounds.rst
dtc_top_g12,062,hold buffers,,,15.5,,,,1249,36505c9,062_g12_hold_sram.rst
dtc_tile_g12_spares,063,7_1_spares signoff,25.7,0.0,13.7,,0,2518.2,1664,84bd123,063_g12_spares.rst
dtc_top_g12_spares,063,7_1_spares signoff,23.6,0.0,15.2,,0,4356.4,1249,84bd123,063_g12_spares.rst
dtc_tile_g12,066,signoff,25.7,0.0,13.6,,0,2500.2,1664,84bd123,066_g12_signoff.rst
dtc_top_g12,066,signoff,21.6,0.0,15.2,,0,4290.4,1249,84bd123,066_g12_signoff.rst
dtc_tile_g12_spares,066,release,25.7,0.0,13.7,0,0,2518.2,1664,84bd123,066_g12_signoff.rst
dtc_top_g12_spares,066,release,23.6,0.0,15.2,0,0,4356.4,1249,84bd123,066_g12_signoff.rst
dtc_top_g12_spares,067,flat timing,23.6,0.0,13.6,,,,,a5f67fb,067_flat_floor.rst
dtc_top,068,bench,,,,,,,,de6275b,068_port_faults_bench.rst
dtc_top,069,3_3_place,75.0,0.0,,,,4149.6,3,38a268e,069_base_new_run.rst
dtc_top,069,4_1_cts,4.2,0.0,17.1,,,4242.0,828,38a268e,069_base_new_run.rst
dtc_top,069,5_1_global_route,20.5,0.0,17.0,0,,4256.9,1031,38a268e,069_base_new_run.rst
dtc_top,069,5_3_route,13.4,0.0,16.2,0,0,4256.9,1031,38a268e,069_base_new_run.rst
dtc_top,069,5_4_eco,32.1,0.0,16.2,0,0,4256.9,1031,38a268e,069_base_new_run.rst
dtc_top,069,signoff timing,32.2,0.0,16.2,,,4256.9,1031,38a268e,069_base_new_run.rst
dtc_top_spares,069,7_1_spares signoff timing,33.5,0.0,16.2,0,0,4324.5,1031,38a268e,069_base_new_run.rst
dtc_top_g12_spares,071,release,23.6,0.0,15.2,0,0,4356.4,1249,033f498,071_release_1.5.rst
dtc_top,070,3_3_place,75.8,0.0,,,,,0,b6c7291,070_release_1.6_signoff.rst
dtc_top,070,5_4_eco,31.8,0.0,13.0,0,0,4332.3,888,b6c7291,070_release_1.6_signoff.rst
dtc_top_spares,070,signoff,37.4,0.0,15.7,0,0,4417.9,888,b6c7291,070_release_1.6_signoff.rst
dtc_top_g12,070,3_3_place,-29.6,-568.3,,,,,9,b6c7291,070_release_1.6_signoff.rst
dtc_top_g12,070,5_4_eco,22.6,0.0,14.4,0,0,4357.2,1103,b6c7291,070_release_1.6_signoff.rst
dtc_top_g12_spares,070,signoff,22.5,0.0,14.2,0,0,4429.3,1103,b6c7291,070_release_1.6_signoff.rst
