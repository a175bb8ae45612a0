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
celestine_tre-compact,bench_line_gbps,400
celestine_tre-compact,bench_release_interval_cycles,2
celestine_tre-compact,bench_stall_lead_min_words,171
celestine_tre-compact,bench_stall_recovery_cycles,1333
celestine_tre-compact,cell_area_um2,17986.5
celestine_tre-compact,core_area_um2,42512.9
celestine_tre-compact,die_area_um2,44425.8
celestine_tre-compact,hold_slack_ns,0.004102
celestine_tre-compact,period_ns,0.74074
celestine_tre-compact,power_mw,156.995
celestine_tre-compact,setup_slack_ns,0.015325
celestine_tre-compact,synth_cells,83416
celestine_tre-compact,wire_length_um,932884
celestine_tre-eco,bench_line_gbps,400
celestine_tre-eco,bench_release_interval_cycles,2
celestine_tre-eco,bench_stall_lead_min_words,171
celestine_tre-eco,bench_stall_recovery_cycles,1327
celestine_tre-eco,cell_area_um2,17143
celestine_tre-eco,core_area_um2,46376.1
celestine_tre-eco,die_area_um2,48372.9
celestine_tre-eco,hold_slack_ns,0.004276
celestine_tre-eco,period_ns,0.74074
celestine_tre-eco,power_mw,156.198
celestine_tre-eco,setup_slack_ns,0.024012
celestine_tre-eco,synth_cells,76314
celestine_tre-eco,wire_length_um,797162
