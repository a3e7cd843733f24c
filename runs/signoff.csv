name,figure,value
chalkline_mmu,bench_cycles,11459
chalkline_mmu,bench_hit_translations_per_cycle,1
chalkline_mmu,bench_mbist_clk_cycles,3617
chalkline_mmu,bench_storm_end_ns,14211
chalkline_mmu,bench_storm_start_ns,4670
chalkline_mmu,bench_tlb_hit_latency_cycles,9
chalkline_mmu,bench_tlb_hit_translations_per_cycle,1
chalkline_mmu,bench_utlb_hit_latency_cycles,5
chalkline_mmu,cell_area_um2,13837.6
chalkline_mmu,core_area_um2,50317.6
chalkline_mmu,die_area_um2,51534.3
chalkline_mmu,excepted_endpoints,10860
chalkline_mmu,exceptions,27
chalkline_mmu,hold_slack_ns,0.010098
chalkline_mmu,max_delays_ns,16.5
chalkline_mmu,period_ns,1.25
chalkline_mmu,power_mw,68.8147
chalkline_mmu,setup_slack_ns,0.064208
chalkline_mmu,synth_cells,60876
chalkline_mmu,timed_endpoints,102845
chalkline_mmu,wire_length_um,1.16135e+06
chalkline_mmu-1.1,bench_cycles,11459
chalkline_mmu-1.1,bench_hit_translations_per_cycle,1
chalkline_mmu-1.1,bench_mbist_clk_cycles,3617
chalkline_mmu-1.1,bench_storm_end_ns,14211
chalkline_mmu-1.1,bench_storm_start_ns,4670
chalkline_mmu-1.1,bench_tlb_hit_latency_cycles,9
chalkline_mmu-1.1,bench_tlb_hit_translations_per_cycle,1
chalkline_mmu-1.1,bench_utlb_hit_latency_cycles,5
chalkline_mmu-1.1,cell_area_um2,13969
chalkline_mmu-1.1,core_area_um2,50317.6
chalkline_mmu-1.1,die_area_um2,51534.3
chalkline_mmu-1.1,excepted_endpoints,10880
chalkline_mmu-1.1,exceptions,27
chalkline_mmu-1.1,hold_slack_ns,0.010148
chalkline_mmu-1.1,max_delays_ns,16.5
chalkline_mmu-1.1,period_ns,1.25
chalkline_mmu-1.1,power_mw,68.9522
chalkline_mmu-1.1,setup_slack_ns,0.040827
chalkline_mmu-1.1,synth_cells,60183
chalkline_mmu-1.1,timed_endpoints,101606
chalkline_mmu-1.1,wire_length_um,1.20226e+06
chalkline_mmu-1.2,bench_cycles,11459
chalkline_mmu-1.2,bench_hit_translations_per_cycle,1
chalkline_mmu-1.2,bench_mbist_clk_cycles,3617
chalkline_mmu-1.2,bench_storm_end_ns,14211
chalkline_mmu-1.2,bench_storm_start_ns,4670
chalkline_mmu-1.2,bench_tlb_hit_latency_cycles,9
chalkline_mmu-1.2,bench_tlb_hit_translations_per_cycle,1
chalkline_mmu-1.2,bench_utlb_hit_latency_cycles,5
chalkline_mmu-1.2,cell_area_um2,12697.6
chalkline_mmu-1.2,core_area_um2,50317.6
chalkline_mmu-1.2,die_area_um2,51534.3
chalkline_mmu-1.2,excepted_endpoints,10964
chalkline_mmu-1.2,exceptions,27
chalkline_mmu-1.2,hold_slack_ns,0.006911
chalkline_mmu-1.2,max_delays_ns,16.5
chalkline_mmu-1.2,period_ns,1.25
chalkline_mmu-1.2,power_mw,64.4822
chalkline_mmu-1.2,setup_slack_ns,0.056346
chalkline_mmu-1.2,synth_cells,58406
chalkline_mmu-1.2,timed_endpoints,101736
chalkline_mmu-1.2,wire_length_um,1.14878e+06
chalkline_mmu-1.3,bench_cycles,11803
chalkline_mmu-1.3,bench_hit_translations_per_cycle,1
chalkline_mmu-1.3,bench_mbist_clk_cycles,3617
chalkline_mmu-1.3,bench_storm_end_ns,14631
chalkline_mmu-1.3,bench_storm_start_ns,4750
chalkline_mmu-1.3,bench_tlb_hit_latency_cycles,9
chalkline_mmu-1.3,bench_tlb_hit_translations_per_cycle,1
chalkline_mmu-1.3,bench_utlb_hit_latency_cycles,5
chalkline_mmu-1.3,cell_area_um2,12737.8
chalkline_mmu-1.3,core_area_um2,50317.6
chalkline_mmu-1.3,die_area_um2,51534.3
chalkline_mmu-1.3,excepted_endpoints,10808
chalkline_mmu-1.3,exceptions,25
chalkline_mmu-1.3,hold_slack_ns,0.006337
chalkline_mmu-1.3,max_delays_ns,16.5
chalkline_mmu-1.3,period_ns,1.25
chalkline_mmu-1.3,power_mw,64.7703
chalkline_mmu-1.3,setup_slack_ns,0.051286
chalkline_mmu-1.3,synth_cells,58893
chalkline_mmu-1.3,timed_endpoints,101961
chalkline_mmu-1.3,wire_length_um,1.30951e+06
