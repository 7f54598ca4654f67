name,figure,value
tseq_tile,bench_groups_per_cycle,1
tseq_tile,bench_power_from_ns,1850.7
tseq_tile,bench_power_to_ns,4579.5
tseq_tile,bench_trigger_latency_cycles,11
tseq_tile,cell_area_um2,3054.17
tseq_tile,core_area_um2,4703.22
tseq_tile,die_area_um2,5004.15
tseq_tile,excepted_endpoints,0
tseq_tile,exceptions,2
tseq_tile,hold_slack_ns,0.009176
tseq_tile,period_ns,0.909
tseq_tile,power_mw,6.76926
tseq_tile,setup_slack_ns,0.125264
tseq_tile,synth_cells,15511
tseq_tile,timed_endpoints,15260
tseq_tile,wire_length_um,129853
tseq_tile_g125,bench_groups_per_cycle,1
tseq_tile_g125,bench_power_from_ns,1618.4
tseq_tile_g125,bench_power_to_ns,4020
tseq_tile_g125,bench_trigger_latency_cycles,11
tseq_tile_g125,cell_area_um2,3005.1
tseq_tile_g125,core_area_um2,4703.22
tseq_tile_g125,die_area_um2,5004.15
tseq_tile_g125,excepted_endpoints,0
tseq_tile_g125,exceptions,2
tseq_tile_g125,hold_slack_ns,0.00647
tseq_tile_g125,period_ns,0.8
tseq_tile_g125,power_mw,7.8614
tseq_tile_g125,setup_slack_ns,0.039287
tseq_tile_g125,synth_cells,14987
tseq_tile_g125,timed_endpoints,15260
tseq_tile_g125,wire_length_um,124944
tseq_tile_lp,bench_groups_per_cycle,1
tseq_tile_lp,bench_power_from_ns,1618.4
tseq_tile_lp,bench_power_to_ns,4020
tseq_tile_lp,bench_trigger_latency_cycles,11
tseq_tile_lp,cell_area_um2,3101.27
tseq_tile_lp,core_area_um2,4703.22
tseq_tile_lp,die_area_um2,5004.15
tseq_tile_lp,excepted_endpoints,0
tseq_tile_lp,exceptions,2
tseq_tile_lp,hold_slack_ns,0.005753
tseq_tile_lp,period_ns,0.8
tseq_tile_lp,power_mw,7.65808
tseq_tile_lp,setup_slack_ns,0.033183
tseq_tile_lp,synth_cells,15976
tseq_tile_lp,timed_endpoints,15260
tseq_tile_lp,wire_length_um,129819
tseq_top,bench_groups_per_cycle,1
tseq_top,bench_power_from_ns,1850.7
tseq_top,bench_power_to_ns,4579.5
tseq_top,bench_trigger_latency_cycles,11
tseq_top,cell_area_um2,2722.54
tseq_top,core_area_um2,58947.7
tseq_top,die_area_um2,58947.7
tseq_top,excepted_endpoints,2154
tseq_top,exceptions,8
tseq_top,hold_slack_ns,0.010631
tseq_top,max_delays_ns,10.909
tseq_top,period_ns,0.909
tseq_top,power_mw,71.031
tseq_top,setup_slack_ns,0.068732
tseq_top,synth_cells,14493
tseq_top,timed_endpoints,15301
tseq_top,wire_length_um,363368
tseq_top_eco1,bench_groups_per_cycle,1
tseq_top_eco1,bench_power_from_ns,1850.7
tseq_top_eco1,bench_power_to_ns,4579.5
tseq_top_eco1,bench_trigger_latency_cycles,11
tseq_top_eco1,cell_area_um2,2795.57
tseq_top_eco1,core_area_um2,58947.7
tseq_top_eco1,die_area_um2,58947.7
tseq_top_eco1,excepted_endpoints,2842
tseq_top_eco1,exceptions,8
tseq_top_eco1,hold_slack_ns,0.010011
tseq_top_eco1,max_delays_ns,10.909
tseq_top_eco1,period_ns,0.909
tseq_top_eco1,power_mw,71.0594
tseq_top_eco1,setup_slack_ns,0.062897
tseq_top_eco1,synth_cells,14855
tseq_top_eco1,timed_endpoints,15805
tseq_top_eco1,wire_length_um,369932
tseq_top_eco2,bench_groups_per_cycle,1
tseq_top_eco2,bench_power_from_ns,1618.4
tseq_top_eco2,bench_power_to_ns,4020
tseq_top_eco2,bench_trigger_latency_cycles,11
tseq_top_eco2,cell_area_um2,2837.89
tseq_top_eco2,core_area_um2,58947.7
tseq_top_eco2,die_area_um2,58947.7
tseq_top_eco2,excepted_endpoints,2850
tseq_top_eco2,exceptions,8
tseq_top_eco2,hold_slack_ns,0.007765
tseq_top_eco2,max_delays_ns,10.8
tseq_top_eco2,period_ns,0.8
tseq_top_eco2,power_mw,82.0574
tseq_top_eco2,setup_slack_ns,0.017924
tseq_top_eco2,synth_cells,15086
tseq_top_eco2,timed_endpoints,15916
tseq_top_eco2,wire_length_um,353337
tseq_top_eco3,bench_groups_per_cycle,1
tseq_top_eco3,bench_power_from_ns,1618.4
tseq_top_eco3,bench_power_to_ns,4020
tseq_top_eco3,bench_trigger_latency_cycles,11
tseq_top_eco3,cell_area_um2,2837.89
tseq_top_eco3,core_area_um2,58947.7
tseq_top_eco3,die_area_um2,58947.7
tseq_top_eco3,excepted_endpoints,2850
tseq_top_eco3,exceptions,8
tseq_top_eco3,hold_slack_ns,0.007845
tseq_top_eco3,max_delays_ns,10.8
tseq_top_eco3,period_ns,0.8
tseq_top_eco3,power_mw,82.0593
tseq_top_eco3,setup_slack_ns,0.011108
tseq_top_eco3,synth_cells,15091
tseq_top_eco3,timed_endpoints,15919
tseq_top_eco3,wire_length_um,353545
tseq_top_g125,bench_groups_per_cycle,1
tseq_top_g125,bench_power_from_ns,1618.4
tseq_top_g125,bench_power_to_ns,4020
tseq_top_g125,bench_trigger_latency_cycles,11
tseq_top_g125,cell_area_um2,2808.21
tseq_top_g125,core_area_um2,58947.7
tseq_top_g125,die_area_um2,58947.7
tseq_top_g125,excepted_endpoints,2842
tseq_top_g125,exceptions,8
tseq_top_g125,hold_slack_ns,0.008153
tseq_top_g125,max_delays_ns,10.8
tseq_top_g125,period_ns,0.8
tseq_top_g125,power_mw,82.1275
tseq_top_g125,setup_slack_ns,0.014075
tseq_top_g125,synth_cells,15084
tseq_top_g125,timed_endpoints,15805
tseq_top_g125,wire_length_um,355220
tseq_top_q256,bench_groups_per_cycle,1
tseq_top_q256,bench_power_from_ns,1618.4
tseq_top_q256,bench_power_to_ns,4020
tseq_top_q256,bench_trigger_latency_cycles,11
tseq_top_q256,cell_area_um2,3028.24
tseq_top_q256,core_area_um2,60411.6
tseq_top_q256,die_area_um2,60411.6
tseq_top_q256,excepted_endpoints,2968
tseq_top_q256,exceptions,8
tseq_top_q256,hold_slack_ns,0.008257
tseq_top_q256,max_delays_ns,10.8
tseq_top_q256,period_ns,0.8
tseq_top_q256,power_mw,86.6728
tseq_top_q256,setup_slack_ns,0.007897
tseq_top_q256,synth_cells,15735
tseq_top_q256,timed_endpoints,17371
tseq_top_q256,wire_length_um,375196
tseq_top_spares,bench_groups_per_cycle,1
tseq_top_spares,bench_power_from_ns,1618.4
tseq_top_spares,bench_power_to_ns,4020
tseq_top_spares,bench_trigger_latency_cycles,11
tseq_top_spares,cell_area_um2,2837.89
tseq_top_spares,core_area_um2,58947.7
tseq_top_spares,die_area_um2,58947.7
tseq_top_spares,excepted_endpoints,2842
tseq_top_spares,exceptions,8
tseq_top_spares,hold_slack_ns,0.008603
tseq_top_spares,max_delays_ns,10.8
tseq_top_spares,period_ns,0.8
tseq_top_spares,power_mw,82.0538
tseq_top_spares,setup_slack_ns,0.016095
tseq_top_spares,synth_cells,15084
tseq_top_spares,timed_endpoints,15913
tseq_top_spares,wire_length_um,352834
