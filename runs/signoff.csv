name,figure,value
celestine_tre,bench_line_gbps,400
celestine_tre,bench_release_interval_cycles,2
celestine_tre,cell_area_um2,17141.2
celestine_tre,core_area_um2,46376.1
celestine_tre,die_area_um2,48372.9
celestine_tre,hold_slack_ns,0.004241
celestine_tre,period_ns,0.74074
celestine_tre,power_mw,156.185
celestine_tre,setup_slack_ns,0.024012
celestine_tre,synth_cells,80745
celestine_tre,wire_length_um,796595
