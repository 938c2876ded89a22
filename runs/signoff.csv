name,figure,value
expander,bench_cycles_per_vector,64
expander,cell_area_um2,1727.25
expander,core_area_um2,94497.1
expander,die_area_um2,95901.9
expander,excepted_endpoints,296
expander,exceptions,14
expander,hold_slack_ns,0.005017
expander,max_delays_ns,1
expander,period_ns,1
expander,power_mw,31.4761
expander,setup_slack_ns,0.110673
expander,synth_cells,5820
expander,timed_endpoints,9680
expander,wire_length_um,180460
expander_eco,bench_cycles_per_vector,64
expander_eco,cell_area_um2,1675.26
expander_eco,core_area_um2,94497.1
expander_eco,die_area_um2,95901.9
expander_eco,excepted_endpoints,296
expander_eco,exceptions,14
expander_eco,hold_slack_ns,0.009693
expander_eco,max_delays_ns,1
expander_eco,period_ns,1
expander_eco,power_mw,137.817
expander_eco,setup_slack_ns,0.146564
expander_eco,synth_cells,5811
expander_eco,timed_endpoints,9680
expander_eco,wire_length_um,173080
expander_power_eco,bench_cycles_per_vector,64
expander_power_eco,cell_area_um2,1675.26
expander_power_eco,core_area_um2,94497.1
expander_power_eco,die_area_um2,95901.9
expander_power_eco,excepted_endpoints,296
expander_power_eco,exceptions,14
expander_power_eco,hold_slack_ns,0.009693
expander_power_eco,max_delays_ns,1
expander_power_eco,period_ns,1
expander_power_eco,power_mw,31.271
expander_power_eco,setup_slack_ns,0.146564
expander_power_eco,synth_cells,5811
expander_power_eco,timed_endpoints,9680
expander_power_eco,wire_length_um,173080
panel,bench_cycles_per_vector,64
panel,cell_area_um2,3718.8
panel,core_area_um2,9048
panel,die_area_um2,9463.59
panel,excepted_endpoints,0
panel,exceptions,2
panel,hold_slack_ns,0.009305
panel,period_ns,1
panel,power_mw,3.41381
panel,setup_slack_ns,0.030334
panel,synth_cells,21655
panel,timed_endpoints,17340
panel,wire_length_um,113061
panel_eco,bench_cycles_per_vector,64
panel_eco,cell_area_um2,3725.7
panel_eco,core_area_um2,9048
panel_eco,die_area_um2,9463.59
panel_eco,excepted_endpoints,0
panel_eco,exceptions,2
panel_eco,hold_slack_ns,0.009417
panel_eco,period_ns,1
panel_eco,power_mw,16.7161
panel_eco,setup_slack_ns,0.023903
panel_eco,synth_cells,21582
panel_eco,timed_endpoints,17318
panel_eco,wire_length_um,115698
panel_ir,bench_cycles_per_vector,64
panel_ir,cell_area_um2,3718.8
panel_ir,core_area_um2,9048
panel_ir,die_area_um2,9463.59
panel_ir,excepted_endpoints,0
panel_ir,exceptions,2
panel_ir,hold_slack_ns,0.009305
panel_ir,period_ns,1
panel_ir,power_mw,11.4138
panel_ir,setup_slack_ns,0.030334
panel_ir,synth_cells,21655
panel_ir,timed_endpoints,17340
panel_ir,wire_length_um,113061
panel_power_eco,bench_cycles_per_vector,64
panel_power_eco,cell_area_um2,3727.36
panel_power_eco,core_area_um2,9048
panel_power_eco,die_area_um2,9463.59
panel_power_eco,excepted_endpoints,0
panel_power_eco,exceptions,2
panel_power_eco,hold_slack_ns,0.007584
panel_power_eco,period_ns,1
panel_power_eco,power_mw,3.39787
panel_power_eco,setup_slack_ns,0.023903
panel_power_eco,synth_cells,21585
panel_power_eco,timed_endpoints,17328
panel_power_eco,wire_length_um,115793
panel_power_eco_ir,bench_cycles_per_vector,64
panel_power_eco_ir,cell_area_um2,3727.36
panel_power_eco_ir,core_area_um2,9048
panel_power_eco_ir,die_area_um2,9463.59
panel_power_eco_ir,excepted_endpoints,0
panel_power_eco_ir,exceptions,2
panel_power_eco_ir,hold_slack_ns,0.007584
panel_power_eco_ir,period_ns,1
panel_power_eco_ir,power_mw,11.3979
panel_power_eco_ir,setup_slack_ns,0.023903
panel_power_eco_ir,synth_cells,21585
panel_power_eco_ir,timed_endpoints,17328
panel_power_eco_ir,wire_length_um,115793
panel_power_eco_traffic,bench_cycles_per_vector,64
panel_power_eco_traffic,cell_area_um2,3727.36
panel_power_eco_traffic,core_area_um2,9048
panel_power_eco_traffic,die_area_um2,9463.59
panel_power_eco_traffic,excepted_endpoints,0
panel_power_eco_traffic,exceptions,2
panel_power_eco_traffic,hold_slack_ns,0.007584
panel_power_eco_traffic,period_ns,1
panel_power_eco_traffic,power_mw,13.6869
panel_power_eco_traffic,setup_slack_ns,0.023903
panel_power_eco_traffic,synth_cells,21585
panel_power_eco_traffic,timed_endpoints,17328
panel_power_eco_traffic,wire_length_um,115793
panel_traffic,bench_cycles_per_vector,64
panel_traffic,cell_area_um2,3718.8
panel_traffic,core_area_um2,9048
panel_traffic,die_area_um2,9463.59
panel_traffic,excepted_endpoints,0
panel_traffic,exceptions,2
panel_traffic,hold_slack_ns,0.009305
panel_traffic,period_ns,1
panel_traffic,power_mw,13.6238
panel_traffic,setup_slack_ns,0.030334
panel_traffic,synth_cells,21655
panel_traffic,timed_endpoints,17340
panel_traffic,wire_length_um,113061
