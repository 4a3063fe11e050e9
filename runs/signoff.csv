name,figure,value
cor_rx,bench_cycles_per_sample,7.9995
cor_rx,cell_area_um2,9129.27
cor_rx,core_area_um2,35436.4
cor_rx,die_area_um2,36596.4
cor_rx,excepted_endpoints,0
cor_rx,exceptions,4
cor_rx,hold_slack_ns,0.006002
cor_rx,period_ns,1
cor_rx,power_mw,122.537
cor_rx,setup_slack_ns,0.014543
cor_rx,synth_cells,56308
cor_rx,timed_endpoints,41440
cor_rx,wire_length_um,612066
goshenite_cor,bench_cycles_per_sample,7.9999
goshenite_cor,cell_area_um2,3919.48
goshenite_cor,core_area_um2,320348
goshenite_cor,die_area_um2,320921
goshenite_cor,excepted_endpoints,756
goshenite_cor,exceptions,12
goshenite_cor,hold_slack_ns,0.001393
goshenite_cor,max_delays_ns,1
goshenite_cor,period_ns,1
goshenite_cor,power_mw,987.443
goshenite_cor,setup_slack_ns,0.02985
goshenite_cor,synth_cells,17727
goshenite_cor,timed_endpoints,24632
goshenite_cor,wire_length_um,294092
