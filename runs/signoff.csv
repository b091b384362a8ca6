name,figure,value
attn_engine,bench_macs_per_cycle,252.73
attn_engine,cell_area_um2,3954.4
attn_engine,core_area_um2,84416
attn_engine,die_area_um2,85734.2
attn_engine,excepted_endpoints,232
attn_engine,exceptions,8
attn_engine,hold_slack_ns,0.005032
attn_engine,max_delays_ns,1
attn_engine,period_ns,1
attn_engine,power_mw,224.412
attn_engine,setup_slack_ns,0.015826
attn_engine,synth_cells,17382
attn_engine,timed_endpoints,29450
attn_engine,wire_length_um,597792
attn_engine_recovered,bench_macs_per_cycle,252.73
attn_engine_recovered,cell_area_um2,3954.4
attn_engine_recovered,core_area_um2,84416
attn_engine_recovered,die_area_um2,85734.2
attn_engine_recovered,excepted_endpoints,232
attn_engine_recovered,exceptions,8
attn_engine_recovered,hold_slack_ns,0.005028
attn_engine_recovered,max_delays_ns,1
attn_engine_recovered,period_ns,1
attn_engine_recovered,power_mw,222.763
attn_engine_recovered,setup_slack_ns,0.016298
attn_engine_recovered,synth_cells,17382
attn_engine_recovered,timed_endpoints,29450
attn_engine_recovered,wire_length_um,597792
score_tile,cell_area_um2,4250.41
score_tile,core_area_um2,6514.81
score_tile,die_area_um2,6855.69
score_tile,excepted_endpoints,0
score_tile,exceptions,1
score_tile,hold_slack_ns,0.001339
score_tile,period_ns,1
score_tile,power_mw,17.0583
score_tile,setup_slack_ns,0.014746
score_tile,synth_cells,29276
score_tile,timed_endpoints,13120
score_tile,wire_length_um,136516
score_tile_recovered,cell_area_um2,4250.41
score_tile_recovered,core_area_um2,6514.81
score_tile_recovered,die_area_um2,6855.69
score_tile_recovered,excepted_endpoints,0
score_tile_recovered,exceptions,1
score_tile_recovered,hold_slack_ns,0.002092
score_tile_recovered,period_ns,1
score_tile_recovered,power_mw,16.8644
score_tile_recovered,setup_slack_ns,0.014939
score_tile_recovered,synth_cells,29276
score_tile_recovered,timed_endpoints,13120
score_tile_recovered,wire_length_um,136516
