name,figure,value
bagan_spu,bench_row_cycles,1026
bagan_spu,cell_area_um2,4366.39
bagan_spu,core_area_um2,66928.7
bagan_spu,die_area_um2,68082.2
bagan_spu,die_aspect,1.59582
bagan_spu,excepted_endpoints,400
bagan_spu,exceptions,10
bagan_spu,hold_slack_ns,0.008801
bagan_spu,max_delays_ns,0.714
bagan_spu,period_ns,0.714
bagan_spu,power_mw,85.1824
bagan_spu,setup_slack_ns,0.017454
bagan_spu,synth_cells,15730
bagan_spu,timed_endpoints,34002
bagan_spu,wire_length_um,569354
bagan_spu_eco,bench_row_cycles,1026
bagan_spu_eco,cell_area_um2,4366.39
bagan_spu_eco,core_area_um2,66928.7
bagan_spu_eco,die_area_um2,68082.2
bagan_spu_eco,die_aspect,1.59582
bagan_spu_eco,excepted_endpoints,400
bagan_spu_eco,exceptions,10
bagan_spu_eco,hold_slack_ns,0.008801
bagan_spu_eco,max_delays_ns,0.714
bagan_spu_eco,period_ns,0.714
bagan_spu_eco,power_mw,85.1848
bagan_spu_eco,setup_slack_ns,0.017454
bagan_spu_eco,synth_cells,16215
bagan_spu_eco,timed_endpoints,34010
bagan_spu_eco,wire_length_um,569717
bagan_tile,bench_row_cycles,1026
bagan_tile,cell_area_um2,2586.91
bagan_tile,core_area_um2,3632.39
bagan_tile,die_area_um2,3899.73
bagan_tile,excepted_endpoints,0
bagan_tile,exceptions,2
bagan_tile,hold_slack_ns,0.006348
bagan_tile,period_ns,0.714
bagan_tile,power_mw,5.80037
bagan_tile,setup_slack_ns,0.037922
bagan_tile,synth_cells,12946
bagan_tile,timed_endpoints,14974
bagan_tile,wire_length_um,91658.4
