<!-- written by flow/record.py --block pktbuf --period 1420 -->

### Start, as judged

| scene | WNS ps | TNS ps | setup | WHS ps | THS ps | hold | slew | cap | fanout |
|---|---|---|---|---|---|---|---|---|---|
| derived/FF | 357.1 | 0.0 | 0 | 12.3 | 0.0 | 0 | 0 | 0 | 0 |
| derived/SS | -133.3 | -46146.8 | 459 | 26.3 | 0.0 | 0 | 0 | 0 | 0 |
| derived/TT | 195.2 | 0.0 | 0 | 21.7 | 0.0 | 0 | 0 | 0 | 0 |
| func/FF | 357.1 | 0.0 | 0 | 12.3 | 0.0 | 0 | 0 | 0 | 0 |
| func/SS | -133.3 | -46146.8 | 459 | 26.3 | 0.0 | 0 | 0 | 0 | 0 |
| func/TT | 195.2 | 0.0 | 0 | 21.7 | 0.0 | 0 | 0 | 0 | 0 |

### Start, as judged: worst slack by capturing clock (ps)

| scene | clock | setup | hold |
|---|---|---|---|
| derived/FF | egr_div | 1335.0 | 15.0 |
| derived/FF | ing_clk | 357.1 | 12.3 |
| derived/FF | rb_clk | 1142.9 | 13.1 |
| derived/SS | egr_div | 1241.0 | 43.3 |
| derived/SS | ing_clk | -133.3 | 26.3 |
| derived/SS | rb_clk | 987.7 | 38.3 |
| derived/TT | egr_div | 1304.4 | 28.6 |
| derived/TT | ing_clk | 195.2 | 21.7 |
| derived/TT | rb_clk | 1086.4 | 26.6 |
| func/FF | egr_clk | 743.5 | 15.0 |
| func/FF | ing_clk | 357.1 | 12.3 |
| func/FF | rb_clk | 1142.9 | 13.1 |
| func/SS | egr_clk | 122.6 | 40.6 |
| func/SS | ing_clk | -133.3 | 26.3 |
| func/SS | rb_clk | 987.7 | 38.3 |
| func/TT | egr_clk | 526.6 | 28.6 |
| func/TT | ing_clk | 195.2 | 21.7 |
| func/TT | rb_clk | 1086.4 | 26.6 |

### Start, as judged: signoff figures (FAIL)

| figure | value |
|---|---|
| cell_area_um2 | 10127.3 |
| macro_area_um2 | 3055.8 |
| utilisation_pct | 66.0 |
| placed_cells | 80406 |
| router_violations | 0 |
| setup_slack_ns | -0.1 |
| hold_slack_ns | 0.0 |
| clock_skew_ns | 0.1 |
| check clocks | pass |
| check constrained | pass |
| check corners | pass |
| check electrical | pass |
| check equiv | pass |
| check exceptions | pass |
| check parasitics | pass |
| check placement | pass |
| check routing | pass |
| check sdc | pass |
| check slack | fail |

### No-edit rerun, as judged

| scene | WNS ps | TNS ps | setup | WHS ps | THS ps | hold | slew | cap | fanout |
|---|---|---|---|---|---|---|---|---|---|
| derived/FF | 360.0 | 0.0 | 0 | 12.9 | 0.0 | 0 | 0 | 0 | 0 |
| derived/SS | -130.4 | -44125.8 | 457 | 26.9 | 0.0 | 0 | 0 | 0 | 0 |
| derived/TT | 198.7 | 0.0 | 0 | 21.9 | 0.0 | 0 | 0 | 0 | 0 |
| func/FF | 360.0 | 0.0 | 0 | 12.9 | 0.0 | 0 | 0 | 0 | 0 |
| func/SS | -130.4 | -44125.8 | 457 | 26.9 | 0.0 | 0 | 0 | 0 | 0 |
| func/TT | 198.7 | 0.0 | 0 | 21.9 | 0.0 | 0 | 0 | 0 | 0 |

### No-edit rerun, as judged: worst slack by capturing clock (ps)

| scene | clock | setup | hold |
|---|---|---|---|
| derived/FF | egr_div | 1335.3 | 15.0 |
| derived/FF | ing_clk | 360.0 | 12.9 |
| derived/FF | rb_clk | 1143.7 | 13.0 |
| derived/SS | egr_div | 1239.7 | 42.6 |
| derived/SS | ing_clk | -130.4 | 26.9 |
| derived/SS | rb_clk | 988.1 | 38.4 |
| derived/TT | egr_div | 1303.5 | 28.6 |
| derived/TT | ing_clk | 198.7 | 21.9 |
| derived/TT | rb_clk | 1087.0 | 26.5 |
| func/FF | egr_clk | 748.0 | 15.0 |
| func/FF | ing_clk | 360.0 | 12.9 |
| func/FF | rb_clk | 1143.7 | 13.0 |
| func/SS | egr_clk | 131.5 | 39.9 |
| func/SS | ing_clk | -130.4 | 26.9 |
| func/SS | rb_clk | 988.1 | 38.4 |
| func/TT | egr_clk | 539.6 | 28.6 |
| func/TT | ing_clk | 198.7 | 21.9 |
| func/TT | rb_clk | 1087.0 | 26.5 |

### No-edit rerun, as judged: signoff figures (FAIL)

| figure | value |
|---|---|
| cell_area_um2 | 10127.3 |
| macro_area_um2 | 3055.8 |
| utilisation_pct | 66.0 |
| placed_cells | 80406 |
| router_violations | 0 |
| setup_slack_ns | -0.1 |
| hold_slack_ns | 0.0 |
| clock_skew_ns | 0.1 |
| cells_added | 0 |
| cells_resized | 0 |
| cells_moved | 0 |
| nets_rerouted | 47914 |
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
| check sdc | pass |
| check slack | fail |

### Matched reference, as judged

| scene | WNS ps | TNS ps | setup | WHS ps | THS ps | hold | slew | cap | fanout |
|---|---|---|---|---|---|---|---|---|---|
| derived/FF | 357.2 | 0.0 | 0 | 12.5 | 0.0 | 0 | 0 | 0 | 0 |
| derived/SS | -132.2 | -45310.1 | 457 | 26.0 | 0.0 | 0 | 0 | 0 | 0 |
| derived/TT | 191.1 | 0.0 | 0 | 25.3 | 0.0 | 0 | 0 | 0 | 0 |
| func/FF | 357.2 | 0.0 | 0 | 12.5 | 0.0 | 0 | 0 | 0 | 0 |
| func/SS | -132.2 | -45310.1 | 457 | 26.0 | 0.0 | 0 | 0 | 0 | 0 |
| func/TT | 191.1 | 0.0 | 0 | 25.3 | 0.0 | 0 | 0 | 0 | 0 |

### Matched reference, as judged: worst slack by capturing clock (ps)

| scene | clock | setup | hold |
|---|---|---|---|
| derived/FF | egr_div | 1334.9 | 15.0 |
| derived/FF | ing_clk | 357.2 | 12.5 |
| derived/FF | rb_clk | 1142.8 | 13.1 |
| derived/SS | egr_div | 1241.0 | 43.2 |
| derived/SS | ing_clk | -132.2 | 26.0 |
| derived/SS | rb_clk | 987.8 | 38.3 |
| derived/TT | egr_div | 1304.4 | 28.6 |
| derived/TT | ing_clk | 191.1 | 25.3 |
| derived/TT | rb_clk | 1086.4 | 26.6 |
| func/FF | egr_clk | 743.4 | 15.0 |
| func/FF | ing_clk | 357.2 | 12.5 |
| func/FF | rb_clk | 1142.8 | 13.1 |
| func/SS | egr_clk | 122.6 | 40.6 |
| func/SS | ing_clk | -132.2 | 26.0 |
| func/SS | rb_clk | 987.8 | 38.3 |
| func/TT | egr_clk | 526.6 | 28.6 |
| func/TT | ing_clk | 191.1 | 25.3 |
| func/TT | rb_clk | 1086.4 | 26.6 |

### Matched reference, as judged: signoff figures (FAIL)

| figure | value |
|---|---|
| cell_area_um2 | 10127.3 |
| macro_area_um2 | 3055.8 |
| utilisation_pct | 66.0 |
| placed_cells | 80406 |
| router_violations | 0 |
| setup_slack_ns | -0.1 |
| hold_slack_ns | 0.0 |
| clock_skew_ns | 0.1 |
| cells_added | 0 |
| cells_resized | 0 |
| cells_moved | 0 |
| nets_rerouted | 329 |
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
| check sdc | pass |
| check slack | fail |

### ECO result, as judged

| scene | WNS ps | TNS ps | setup | WHS ps | THS ps | hold | slew | cap | fanout |
|---|---|---|---|---|---|---|---|---|---|
| derived/FF | 375.5 | 0.0 | 0 | 12.4 | 0.0 | 0 | 0 | 0 | 0 |
| derived/SS | -33.9 | -3940.3 | 280 | 25.1 | 0.0 | 0 | 0 | 0 | 0 |
| derived/TT | 236.7 | 0.0 | 0 | 19.4 | 0.0 | 0 | 0 | 0 | 0 |
| func/FF | 375.5 | 0.0 | 0 | 12.4 | 0.0 | 0 | 0 | 0 | 0 |
| func/SS | -33.9 | -3940.3 | 280 | 25.1 | 0.0 | 0 | 0 | 0 | 0 |
| func/TT | 236.7 | 0.0 | 0 | 19.4 | 0.0 | 0 | 0 | 0 | 0 |

### ECO result, as judged: worst slack by capturing clock (ps)

| scene | clock | setup | hold |
|---|---|---|---|
| derived/FF | egr_div | 1334.9 | 15.0 |
| derived/FF | ing_clk | 375.5 | 12.4 |
| derived/FF | rb_clk | 1142.8 | 13.0 |
| derived/SS | egr_div | 1241.0 | 43.2 |
| derived/SS | ing_clk | -33.9 | 25.1 |
| derived/SS | rb_clk | 987.7 | 38.4 |
| derived/TT | egr_div | 1304.4 | 28.6 |
| derived/TT | ing_clk | 236.7 | 19.4 |
| derived/TT | rb_clk | 1086.4 | 26.5 |
| func/FF | egr_clk | 743.4 | 15.0 |
| func/FF | ing_clk | 375.5 | 12.4 |
| func/FF | rb_clk | 1142.8 | 13.0 |
| func/SS | egr_clk | 122.6 | 40.6 |
| func/SS | ing_clk | -33.9 | 25.1 |
| func/SS | rb_clk | 987.7 | 38.4 |
| func/TT | egr_clk | 526.6 | 28.6 |
| func/TT | ing_clk | 236.7 | 19.4 |
| func/TT | rb_clk | 1086.4 | 26.5 |

### ECO result, as judged: signoff figures (FAIL)

| figure | value |
|---|---|
| cell_area_um2 | 10129.5 |
| macro_area_um2 | 3055.8 |
| utilisation_pct | 66.0 |
| placed_cells | 80406 |
| router_violations | 0 |
| setup_slack_ns | -0.0 |
| hold_slack_ns | 0.0 |
| clock_skew_ns | 0.1 |
| cells_added | 0 |
| cells_resized | 2209 |
| cells_moved | 49 |
| nets_rerouted | 3754 |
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
| check sdc | pass |
| check slack | fail |

### Per-endpoint slack noise, rerun minus start (ps)

| scene | check | count | p01 | p05 | p50 | p95 | p99 | min | max | rms |
|---|---|---|---|---|---|---|---|---|---|---|
| derived/FF | setup | 20055 | -7.7 | -3.9 | 0.9 | 10.7 | 15.3 | -26.3 | 24.9 | 4.9 |
| derived/FF | hold | 20033 | -9.4 | -6.8 | -0.1 | 2.6 | 5.2 | -14.0 | 15.6 | 2.9 |
| derived/SS | setup | 20055 | -6.7 | -3.7 | 1.3 | 9.3 | 12.2 | -20.1 | 18.2 | 4.5 |
| derived/SS | hold | 20033 | -9.9 | -7.2 | -0.3 | 1.8 | 3.8 | -14.3 | 13.4 | 3.1 |
| derived/TT | setup | 20055 | -6.6 | -3.7 | 0.9 | 10.0 | 14.1 | -21.9 | 22.9 | 4.7 |
| derived/TT | hold | 20033 | -9.3 | -6.7 | -0.2 | 2.1 | 4.4 | -14.0 | 14.0 | 2.8 |
| func/FF | setup | 20055 | -7.7 | -3.9 | 0.9 | 10.7 | 15.3 | -26.3 | 24.9 | 4.9 |
| func/FF | hold | 20033 | -9.4 | -6.8 | -0.1 | 2.6 | 5.2 | -14.0 | 15.6 | 2.9 |
| func/SS | setup | 20055 | -6.7 | -3.7 | 1.3 | 9.3 | 12.2 | -20.1 | 18.2 | 4.5 |
| func/SS | hold | 20033 | -9.9 | -7.2 | -0.3 | 1.8 | 3.8 | -14.3 | 13.4 | 3.1 |
| func/TT | setup | 20055 | -6.6 | -3.7 | 0.9 | 10.1 | 14.1 | -21.9 | 22.9 | 4.7 |
| func/TT | hold | 20033 | -9.3 | -6.7 | -0.2 | 2.1 | 4.4 | -14.0 | 14.0 | 2.8 |

### Stock flow stage times

| stage | minutes | exit |
|---|---|---|
| synth | 2.1 | 0 |
| floorplan | 2.6 | 0 |
| place | 9.3 | 0 |
| cts | 209.3 | 0 |
| route | 141.5 | 0 |
| finish | 5.2 | 0 |

- stage rerun: 48.9 min
- stage eco: 54.6 min
- stage reference: 15.2 min
- stage teco: 26.9 min

