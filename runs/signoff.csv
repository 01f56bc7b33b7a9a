name,figure,value
djt,bench_slot_cycles,160
djt,cell_area_um2,7683.25
djt,core_area_um2,18167.4
djt,die_area_um2,18790.8
djt,excepted_endpoints,328
djt,exceptions,9
djt,hold_slack_ns,0.002535
djt,max_delays_ns,5.778
djt,period_ns,0.889
djt,power_mw,47.7486
djt,setup_slack_ns,0.002306
djt,synth_cells,47943
djt,timed_endpoints,28172
djt,wire_length_um,448189
djt_compact,bench_slot_cycles,160
djt_compact,cell_area_um2,7720.49
djt_compact,core_area_um2,15116.5
djt_compact,die_area_um2,15685.7
djt_compact,excepted_endpoints,328
djt_compact,exceptions,9
djt_compact,hold_slack_ns,0.006287
djt_compact,max_delays_ns,5.778
djt_compact,period_ns,0.889
djt_compact,power_mw,47.2147
djt_compact,setup_slack_ns,0.001144
djt_compact,synth_cells,47469
djt_compact,timed_endpoints,28172
djt_compact,wire_length_um,417689
djt_tag_sum,bench_slot_cycles,160
djt_tag_sum,cell_area_um2,7683.25
djt_tag_sum,core_area_um2,18167.4
djt_tag_sum,die_area_um2,18790.8
djt_tag_sum,excepted_endpoints,328
djt_tag_sum,exceptions,9
djt_tag_sum,hold_slack_ns,0.002535
djt_tag_sum,max_delays_ns,5.778
djt_tag_sum,period_ns,0.889
djt_tag_sum,power_mw,47.7497
djt_tag_sum,setup_slack_ns,0.002306
djt_tag_sum,synth_cells,47469
djt_tag_sum,timed_endpoints,28172
djt_tag_sum,wire_length_um,448319
