name,figure,value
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
