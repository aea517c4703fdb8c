<!-- written by flow/record.py --block pktbuf_small --period 1150 -->

### Start, as judged

| scene | WNS ps | TNS ps | setup | WHS ps | THS ps | hold | slew | cap | fanout |
|---|---|---|---|---|---|---|---|---|---|
| derived/FF | 267.9 | 0.0 | 0 | 10.5 | 0.0 | 0 | 0 | 0 | 0 |
| derived/SS | -75.7 | -134.9 | 3 | 35.6 | 0.0 | 0 | 0 | 0 | 0 |
| derived/TT | 145.1 | 0.0 | 0 | 23.1 | 0.0 | 0 | 0 | 0 | 0 |
| func/FF | 267.9 | 0.0 | 0 | 10.5 | 0.0 | 0 | 0 | 0 | 0 |
| func/SS | -75.7 | -134.9 | 3 | 35.6 | 0.0 | 0 | 0 | 0 | 0 |
| func/TT | 145.1 | 0.0 | 0 | 23.1 | 0.0 | 0 | 0 | 0 | 0 |

### Start, as judged: signoff figures (FAIL)

| figure | value |
|---|---|
| cell_area_um2 | 2075.2 |
| macro_area_um2 | 412.8 |
| utilisation_pct | 65.3 |
| placed_cells | 15544 |
| router_violations | 0 |
| setup_slack_ns | -0.1 |
| hold_slack_ns | 0.0 |
| clock_skew_ns | 0.0 |
| check clocks | pass |
| check constrained | pass |
| check corners | pass |
| check electrical | pass |
| check equiv | pass |
| check exceptions | pass |
| check parasitics | pass |
| check placement | pass |
| check routing | pass |
| check sdc | fail |
| check slack | fail |

### No-edit rerun, as judged

| scene | WNS ps | TNS ps | setup | WHS ps | THS ps | hold | slew | cap | fanout |
|---|---|---|---|---|---|---|---|---|---|
| derived/FF | 266.9 | 0.0 | 0 | 10.6 | 0.0 | 0 | 0 | 0 | 0 |
| derived/SS | -78.8 | -135.9 | 3 | 35.5 | 0.0 | 0 | 0 | 0 | 0 |
| derived/TT | 144.5 | 0.0 | 0 | 23.1 | 0.0 | 0 | 0 | 0 | 0 |
| func/FF | 266.9 | 0.0 | 0 | 10.6 | 0.0 | 0 | 0 | 0 | 0 |
| func/SS | -78.8 | -135.9 | 3 | 35.5 | 0.0 | 0 | 0 | 0 | 0 |
| func/TT | 144.5 | 0.0 | 0 | 23.1 | 0.0 | 0 | 0 | 0 | 0 |

### No-edit rerun, as judged: signoff figures (FAIL)

| figure | value |
|---|---|
| cell_area_um2 | 2075.2 |
| macro_area_um2 | 412.8 |
| utilisation_pct | 65.3 |
| placed_cells | 15544 |
| router_violations | 0 |
| setup_slack_ns | -0.1 |
| hold_slack_ns | 0.0 |
| clock_skew_ns | 0.0 |
| cells_added | 0 |
| cells_resized | 0 |
| cells_moved | 0 |
| nets_rerouted | 8915 |
| check clocks | pass |
| check constrained | pass |
| check corners | pass |
| check electrical | pass |
| check equiv | pass |
| check exceptions | pass |
| check frozen | pass |
| check parasitics | pass |
| check placement | pass |
| check routing | pass |
| check sdc | fail |
| check slack | fail |

### Matched reference, as judged

| scene | WNS ps | TNS ps | setup | WHS ps | THS ps | hold | slew | cap | fanout |
|---|---|---|---|---|---|---|---|---|---|
| derived/FF | 268.5 | 0.0 | 0 | 10.5 | 0.0 | 0 | 0 | 0 | 0 |
| derived/SS | -75.6 | -134.3 | 3 | 35.4 | 0.0 | 0 | 0 | 0 | 0 |
| derived/TT | 148.3 | 0.0 | 0 | 23.1 | 0.0 | 0 | 0 | 0 | 0 |
| func/FF | 268.5 | 0.0 | 0 | 10.5 | 0.0 | 0 | 0 | 0 | 0 |
| func/SS | -75.6 | -134.3 | 3 | 35.4 | 0.0 | 0 | 0 | 0 | 0 |
| func/TT | 148.3 | 0.0 | 0 | 23.1 | 0.0 | 0 | 0 | 0 | 0 |

### Matched reference, as judged: signoff figures (FAIL)

| figure | value |
|---|---|
| cell_area_um2 | 2075.2 |
| macro_area_um2 | 412.8 |
| utilisation_pct | 65.3 |
| placed_cells | 15544 |
| router_violations | 0 |
| setup_slack_ns | -0.1 |
| hold_slack_ns | 0.0 |
| clock_skew_ns | 0.0 |
| cells_added | 0 |
| cells_resized | 0 |
| cells_moved | 0 |
| nets_rerouted | 61 |
| check clocks | pass |
| check constrained | pass |
| check corners | pass |
| check electrical | pass |
| check equiv | pass |
| check exceptions | pass |
| check frozen | pass |
| check parasitics | pass |
| check placement | pass |
| check routing | pass |
| check sdc | fail |
| check slack | fail |

### ECO result, as judged

| scene | WNS ps | TNS ps | setup | WHS ps | THS ps | hold | slew | cap | fanout |
|---|---|---|---|---|---|---|---|---|---|
| derived/FF | 268.3 | 0.0 | 0 | 10.5 | 0.0 | 0 | 0 | 0 | 0 |
| derived/SS | -74.0 | -103.0 | 3 | 35.4 | 0.0 | 0 | 0 | 0 | 0 |
| derived/TT | 149.1 | 0.0 | 0 | 23.1 | 0.0 | 0 | 0 | 0 | 0 |
| func/FF | 268.3 | 0.0 | 0 | 10.5 | 0.0 | 0 | 0 | 0 | 0 |
| func/SS | -74.0 | -103.0 | 3 | 35.4 | 0.0 | 0 | 0 | 0 | 0 |
| func/TT | 149.1 | 0.0 | 0 | 23.1 | 0.0 | 0 | 0 | 0 | 0 |

### ECO result, as judged: signoff figures (FAIL)

| figure | value |
|---|---|
| cell_area_um2 | 2075.3 |
| macro_area_um2 | 412.8 |
| utilisation_pct | 65.3 |
| placed_cells | 15545 |
| router_violations | 0 |
| setup_slack_ns | -0.1 |
| hold_slack_ns | 0.0 |
| clock_skew_ns | 0.0 |
| cells_added | 1 |
| cells_resized | 7 |
| cells_moved | 2 |
| nets_rerouted | 69 |
| check clocks | pass |
| check constrained | pass |
| check corners | pass |
| check electrical | pass |
| check equiv | pass |
| check exceptions | pass |
| check frozen | pass |
| check parasitics | pass |
| check placement | pass |
| check routing | pass |
| check sdc | fail |
| check slack | fail |

### Per-endpoint slack noise, rerun minus start (ps)

| scene | check | count | p01 | p05 | p50 | p95 | p99 | min | max | rms |
|---|---|---|---|---|---|---|---|---|---|---|
| derived/FF | setup | 3717 | -10.7 | -7.0 | 0.6 | 7.0 | 9.3 | -18.5 | 13.4 | 3.9 |
| derived/FF | hold | 3695 | -6.2 | -3.7 | -0.0 | 5.2 | 8.9 | -9.1 | 14.2 | 2.6 |
| derived/SS | setup | 3717 | -9.6 | -7.1 | 1.2 | 7.0 | 9.2 | -18.4 | 11.7 | 4.1 |
| derived/SS | hold | 3695 | -5.7 | -3.3 | -0.0 | 5.4 | 7.6 | -9.7 | 14.4 | 2.5 |
| derived/TT | setup | 3717 | -10.2 | -6.4 | 0.9 | 6.7 | 8.9 | -17.1 | 13.6 | 3.8 |
| derived/TT | hold | 3695 | -6.3 | -3.6 | -0.0 | 5.0 | 8.5 | -9.4 | 13.5 | 2.5 |
| func/FF | setup | 3717 | -10.7 | -7.0 | 0.6 | 7.0 | 9.3 | -18.5 | 13.4 | 3.9 |
| func/FF | hold | 3695 | -6.2 | -3.7 | -0.0 | 5.2 | 8.9 | -9.1 | 14.2 | 2.6 |
| func/SS | setup | 3717 | -9.6 | -7.1 | 1.2 | 7.0 | 9.2 | -18.4 | 12.6 | 4.1 |
| func/SS | hold | 3695 | -5.7 | -3.3 | -0.0 | 5.4 | 7.6 | -9.7 | 14.4 | 2.5 |
| func/TT | setup | 3717 | -10.2 | -6.4 | 0.8 | 6.7 | 8.9 | -17.1 | 13.6 | 3.8 |
| func/TT | hold | 3695 | -6.3 | -3.6 | -0.0 | 5.0 | 8.5 | -9.4 | 13.5 | 2.5 |

### Stock flow stage times

| stage | minutes | exit |
|---|---|---|
| synth | 1.4 | 0 |
| floorplan | 2.7 | 0 |
| place | 4.4 | 0 |
| cts | 6.5 | 0 |
| route | 36.5 | 0 |
| finish | 3.2 | 0 |

- stage rerun: 42.5 min
- stage eco: 16.9 min
- stage reference: 21.3 min
- stage teco: 5.2 min

