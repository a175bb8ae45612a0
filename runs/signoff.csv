name,figure,value
celestine_tre,bench_line_gbps,400
celestine_tre,bench_release_interval_cycles,2
celestine_tre,cell_area_um2,17897.9
celestine_tre,core_area_um2,46376.1
celestine_tre,die_area_um2,48372.9
celestine_tre,hold_slack_ns,0.004384
celestine_tre,period_ns,0.74074
celestine_tre,power_mw,158.073
celestine_tre,setup_slack_ns,0.020652
celestine_tre,synth_cells,80572
celestine_tre,wire_length_um,830501
