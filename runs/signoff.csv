name,figure,value
moorhen_det,bench_cycles,3627
moorhen_det,bench_idle_cycles,4000
moorhen_det,bench_idle_end_ns,3867.24
moorhen_det,bench_idle_start_ns,95.243
moorhen_det,bench_llr_bits_per_cycle,2
moorhen_det,cell_area_um2,11390.6
moorhen_det,core_area_um2,26757.2
moorhen_det,die_area_um2,27776.6
moorhen_det,excepted_endpoints,0
moorhen_det,exceptions,1
moorhen_det,hold_slack_ns,0.004385
moorhen_det,period_ns,0.943
moorhen_det,power_mw,72.5746
moorhen_det,setup_slack_ns,0.006615
moorhen_det,synth_cells,81597
moorhen_det,throughput_gbps,2.12089
moorhen_det,timed_endpoints,33691
moorhen_det,wire_length_um,450201
moorhen_det_llr_clip,bench_cycles,3627
moorhen_det_llr_clip,bench_idle_cycles,4000
moorhen_det_llr_clip,bench_idle_end_ns,3867.24
moorhen_det_llr_clip,bench_idle_start_ns,95.243
moorhen_det_llr_clip,bench_llr_bits_per_cycle,2
moorhen_det_llr_clip,cell_area_um2,11428
moorhen_det_llr_clip,core_area_um2,26757.2
moorhen_det_llr_clip,die_area_um2,27776.6
moorhen_det_llr_clip,excepted_endpoints,0
moorhen_det_llr_clip,exceptions,1
moorhen_det_llr_clip,hold_slack_ns,0.004272
moorhen_det_llr_clip,period_ns,0.943
moorhen_det_llr_clip,power_mw,72.6913
moorhen_det_llr_clip,setup_slack_ns,0.005562
moorhen_det_llr_clip,synth_cells,82685
moorhen_det_llr_clip,throughput_gbps,2.12089
moorhen_det_llr_clip,timed_endpoints,33766
moorhen_det_llr_clip,wire_length_um,455240
