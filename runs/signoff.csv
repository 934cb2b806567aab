name,figure,value
sector_acc-base,bench_cycles_per_event,576
sector_acc-base,bench_latency_cycles,698
sector_acc-base,cell_area_um2,6416.42
sector_acc-base,core_area_um2,18192.6
sector_acc-base,die_area_um2,18783.9
sector_acc-base,excepted_endpoints,0
sector_acc-base,exceptions,2
sector_acc-base,hold_slack_ns,0.008312
sector_acc-base,period_ns,0.7797
sector_acc-base,power_mw,137.151
sector_acc-base,setup_slack_ns,0.024368
sector_acc-base,synth_cells,31629
sector_acc-base,timed_endpoints,36480
sector_acc-base,wire_length_um,238038
sector_acc-final,bench_cycles_per_event,576
sector_acc-final,bench_latency_cycles,698
sector_acc-final,cell_area_um2,7366.43
sector_acc-final,core_area_um2,18192.6
sector_acc-final,die_area_um2,18783.9
sector_acc-final,excepted_endpoints,0
sector_acc-final,exceptions,2
sector_acc-final,hold_slack_ns,0.008337
sector_acc-final,period_ns,0.7797
sector_acc-final,power_mw,138.396
sector_acc-final,setup_slack_ns,0.031074
sector_acc-final,synth_cells,37003
sector_acc-final,timed_endpoints,41976
sector_acc-final,wire_length_um,271382
siwa_pvf-base,bench_cycles_per_event,576
siwa_pvf-base,bench_latency_cycles,698
siwa_pvf-base,cell_area_um2,863.573
siwa_pvf-base,core_area_um2,127968
siwa_pvf-base,die_area_um2,129561
siwa_pvf-base,excepted_endpoints,40
siwa_pvf-base,exceptions,3
siwa_pvf-base,hold_slack_ns,0.018317
siwa_pvf-base,period_ns,0.7797
siwa_pvf-base,power_mw,593.527
siwa_pvf-base,setup_slack_ns,0.096394
siwa_pvf-base,synth_cells,2625
siwa_pvf-base,timed_endpoints,8732
siwa_pvf-base,wire_length_um,156952
siwa_pvf-final,bench_cycles_per_event,576
siwa_pvf-final,bench_latency_cycles,698
siwa_pvf-final,cell_area_um2,866.067
siwa_pvf-final,core_area_um2,127968
siwa_pvf-final,die_area_um2,129561
siwa_pvf-final,excepted_endpoints,40
siwa_pvf-final,exceptions,3
siwa_pvf-final,hold_slack_ns,0.017507
siwa_pvf-final,period_ns,0.7797
siwa_pvf-final,power_mw,606.592
siwa_pvf-final,setup_slack_ns,0.147828
siwa_pvf-final,synth_cells,2624
siwa_pvf-final,timed_endpoints,8932
siwa_pvf-final,wire_length_um,155774
vertex_ranker-base,bench_cycles_per_event,576
vertex_ranker-base,bench_latency_cycles,698
vertex_ranker-base,cell_area_um2,15781.2
vertex_ranker-base,core_area_um2,32913.8
vertex_ranker-base,die_area_um2,33747
vertex_ranker-base,excepted_endpoints,0
vertex_ranker-base,exceptions,2
vertex_ranker-base,hold_slack_ns,0.007842
vertex_ranker-base,period_ns,0.7797
vertex_ranker-base,power_mw,39.0263
vertex_ranker-base,setup_slack_ns,0.02575
vertex_ranker-base,synth_cells,86362
vertex_ranker-base,timed_endpoints,72520
vertex_ranker-base,wire_length_um,681551
vertex_ranker-final,bench_cycles_per_event,576
vertex_ranker-final,bench_latency_cycles,698
vertex_ranker-final,cell_area_um2,19622.7
vertex_ranker-final,core_area_um2,32913.8
vertex_ranker-final,die_area_um2,33747
vertex_ranker-final,excepted_endpoints,0
vertex_ranker-final,exceptions,2
vertex_ranker-final,hold_slack_ns,0.007769
vertex_ranker-final,period_ns,0.7797
vertex_ranker-final,power_mw,47.2127
vertex_ranker-final,setup_slack_ns,0.024846
vertex_ranker-final,synth_cells,109535
vertex_ranker-final,timed_endpoints,87192
vertex_ranker-final,wire_length_um,899407
