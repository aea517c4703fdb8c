<!-- written by flow/record.py --block probe1480rec --period 1480, over links to the rehearsal folders -->

### Start, as judged

| scene | WNS ps | TNS ps | setup | WHS ps | THS ps | hold | slew | cap | fanout |
|---|---|---|---|---|---|---|---|---|---|
| derived/FF | 401.9 | 0.0 | 0 | 7.2 | 0.0 | 0 | 0 | 0 | 0 |
| derived/SS | -82.5 | -21957.9 | 466 | 16.4 | 0.0 | 0 | 0 | 0 | 0 |
| derived/TT | 251.5 | 0.0 | 0 | 13.9 | 0.0 | 0 | 0 | 0 | 0 |
| func/FF | 401.9 | 0.0 | 0 | 7.2 | 0.0 | 0 | 0 | 0 | 0 |
| func/SS | -82.5 | -21957.9 | 466 | 16.4 | 0.0 | 0 | 0 | 0 | 0 |
| func/TT | 251.5 | 0.0 | 0 | 13.9 | 0.0 | 0 | 0 | 0 | 0 |

### Start, as judged: worst slack by capturing clock (ps)

| scene | clock | setup | hold |
|---|---|---|---|
| derived/FF | egr_div | 1396.4 | 14.2 |
| derived/FF | ing_clk | 401.9 | 7.2 |
| derived/FF | rb_clk | 1148.5 | 9.1 |
| derived/SS | egr_div | 1294.5 | 44.3 |
| derived/SS | ing_clk | -82.5 | 16.4 |
| derived/SS | rb_clk | 994.4 | 36.0 |
| derived/TT | egr_div | 1360.1 | 27.6 |
| derived/TT | ing_clk | 251.5 | 13.9 |
| derived/TT | rb_clk | 1093.9 | 22.1 |
| func/FF | egr_clk | 801.1 | 14.2 |
| func/FF | ing_clk | 401.9 | 7.2 |
| func/FF | rb_clk | 1148.5 | 9.1 |
| func/SS | egr_clk | 204.5 | 42.4 |
| func/SS | ing_clk | -82.5 | 16.4 |
| func/SS | rb_clk | 994.4 | 36.0 |
| func/TT | egr_clk | 615.3 | 27.6 |
| func/TT | ing_clk | 251.5 | 13.9 |
| func/TT | rb_clk | 1093.9 | 22.1 |

### Start, as judged: signoff figures (FAIL)

| figure | value |
|---|---|
| cell_area_um2 | 10135.5 |
| macro_area_um2 | 3055.8 |
| utilisation_pct | 66.0 |
| placed_cells | 80622 |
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
| derived/FF | 402.3 | 0.0 | 0 | 7.1 | 0.0 | 0 | 0 | 0 | 0 |
| derived/SS | -63.9 | -15435.9 | 461 | 16.9 | 0.0 | 0 | 0 | 0 | 0 |
| derived/TT | 252.3 | 0.0 | 0 | 14.2 | 0.0 | 0 | 0 | 0 | 0 |
| func/FF | 402.3 | 0.0 | 0 | 7.1 | 0.0 | 0 | 0 | 0 | 0 |
| func/SS | -63.9 | -15435.9 | 461 | 16.9 | 0.0 | 0 | 0 | 0 | 0 |
| func/TT | 252.3 | 0.0 | 0 | 14.2 | 0.0 | 0 | 0 | 0 | 0 |

### No-edit rerun, as judged: worst slack by capturing clock (ps)

| scene | clock | setup | hold |
|---|---|---|---|
| derived/FF | egr_div | 1396.0 | 14.2 |
| derived/FF | ing_clk | 402.3 | 7.1 |
| derived/FF | rb_clk | 1147.7 | 8.9 |
| derived/SS | egr_div | 1293.4 | 43.8 |
| derived/SS | ing_clk | -63.9 | 16.9 |
| derived/SS | rb_clk | 991.6 | 35.8 |
| derived/TT | egr_div | 1359.5 | 27.7 |
| derived/TT | ing_clk | 252.3 | 14.2 |
| derived/TT | rb_clk | 1092.1 | 21.9 |
| func/FF | egr_clk | 801.4 | 14.2 |
| func/FF | ing_clk | 402.3 | 7.1 |
| func/FF | rb_clk | 1147.7 | 8.9 |
| func/SS | egr_clk | 200.7 | 41.9 |
| func/SS | ing_clk | -63.9 | 16.9 |
| func/SS | rb_clk | 991.6 | 35.8 |
| func/TT | egr_clk | 609.0 | 27.7 |
| func/TT | ing_clk | 252.3 | 14.2 |
| func/TT | rb_clk | 1092.1 | 21.9 |

### No-edit rerun, as judged: signoff figures (FAIL)

| figure | value |
|---|---|
| cell_area_um2 | 10135.5 |
| macro_area_um2 | 3055.8 |
| utilisation_pct | 66.0 |
| placed_cells | 80622 |
| router_violations | 0 |
| setup_slack_ns | -0.1 |
| hold_slack_ns | 0.0 |
| clock_skew_ns | 0.1 |
| cells_added | 0 |
| cells_resized | 0 |
| cells_moved | 0 |
| nets_rerouted | 47871 |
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
| derived/FF | 401.0 | 0.0 | 0 | 6.2 | 0.0 | 0 | 0 | 0 | 0 |
| derived/SS | -80.6 | -21188.7 | 467 | 15.9 | 0.0 | 0 | 0 | 0 | 0 |
| derived/TT | 251.0 | 0.0 | 0 | 13.2 | 0.0 | 0 | 0 | 0 | 0 |
| func/FF | 401.0 | 0.0 | 0 | 6.2 | 0.0 | 0 | 0 | 0 | 0 |
| func/SS | -80.6 | -21188.7 | 467 | 15.9 | 0.0 | 0 | 0 | 0 | 0 |
| func/TT | 251.0 | 0.0 | 0 | 13.2 | 0.0 | 0 | 0 | 0 | 0 |

### Matched reference, as judged: worst slack by capturing clock (ps)

| scene | clock | setup | hold |
|---|---|---|---|
| derived/FF | egr_div | 1396.4 | 14.0 |
| derived/FF | ing_clk | 401.0 | 6.2 |
| derived/FF | rb_clk | 1148.5 | 9.1 |
| derived/SS | egr_div | 1294.5 | 44.3 |
| derived/SS | ing_clk | -80.6 | 15.9 |
| derived/SS | rb_clk | 994.4 | 36.0 |
| derived/TT | egr_div | 1360.1 | 27.5 |
| derived/TT | ing_clk | 251.0 | 13.2 |
| derived/TT | rb_clk | 1093.9 | 22.1 |
| func/FF | egr_clk | 800.8 | 14.0 |
| func/FF | ing_clk | 401.0 | 6.2 |
| func/FF | rb_clk | 1148.5 | 9.1 |
| func/SS | egr_clk | 204.4 | 42.4 |
| func/SS | ing_clk | -80.6 | 15.9 |
| func/SS | rb_clk | 994.4 | 36.0 |
| func/TT | egr_clk | 615.2 | 27.5 |
| func/TT | ing_clk | 251.0 | 13.2 |
| func/TT | rb_clk | 1093.9 | 22.1 |

### Matched reference, as judged: signoff figures (FAIL)

| figure | value |
|---|---|
| cell_area_um2 | 10135.5 |
| macro_area_um2 | 3055.8 |
| utilisation_pct | 66.0 |
| placed_cells | 80622 |
| router_violations | 0 |
| setup_slack_ns | -0.1 |
| hold_slack_ns | 0.0 |
| clock_skew_ns | 0.1 |
| cells_added | 0 |
| cells_resized | 0 |
| cells_moved | 0 |
| nets_rerouted | 157 |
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
| derived/FF | 401.2 | 0.0 | 0 | 6.5 | 0.0 | 0 | 0 | 0 | 0 |
| derived/SS | -50.8 | -10575.4 | 452 | 15.8 | 0.0 | 0 | 0 | 0 | 0 |
| derived/TT | 250.8 | 0.0 | 0 | 13.4 | 0.0 | 0 | 0 | 0 | 0 |
| func/FF | 401.2 | 0.0 | 0 | 6.5 | 0.0 | 0 | 0 | 0 | 0 |
| func/SS | -50.8 | -10575.4 | 452 | 15.8 | 0.0 | 0 | 0 | 0 | 0 |
| func/TT | 250.8 | 0.0 | 0 | 13.4 | 0.0 | 0 | 0 | 0 | 0 |

### ECO result, as judged: worst slack by capturing clock (ps)

| scene | clock | setup | hold |
|---|---|---|---|
| derived/FF | egr_div | 1396.4 | 14.0 |
| derived/FF | ing_clk | 401.2 | 6.5 |
| derived/FF | rb_clk | 1148.5 | 9.1 |
| derived/SS | egr_div | 1294.5 | 44.3 |
| derived/SS | ing_clk | -50.8 | 15.8 |
| derived/SS | rb_clk | 994.4 | 36.0 |
| derived/TT | egr_div | 1360.1 | 27.5 |
| derived/TT | ing_clk | 250.8 | 13.4 |
| derived/TT | rb_clk | 1093.9 | 22.1 |
| func/FF | egr_clk | 800.8 | 14.0 |
| func/FF | ing_clk | 401.2 | 6.5 |
| func/FF | rb_clk | 1148.5 | 9.1 |
| func/SS | egr_clk | 204.4 | 42.4 |
| func/SS | ing_clk | -50.8 | 15.8 |
| func/SS | rb_clk | 994.4 | 36.0 |
| func/TT | egr_clk | 615.2 | 27.5 |
| func/TT | ing_clk | 250.8 | 13.4 |
| func/TT | rb_clk | 1093.9 | 22.1 |

### ECO result, as judged: signoff figures (FAIL)

| figure | value |
|---|---|
| cell_area_um2 | 10135.6 |
| macro_area_um2 | 3055.8 |
| utilisation_pct | 66.0 |
| placed_cells | 80623 |
| router_violations | 0 |
| setup_slack_ns | -0.1 |
| hold_slack_ns | 0.0 |
| clock_skew_ns | 0.1 |
| cells_added | 1 |
| cells_resized | 8 |
| cells_moved | 1 |
| nets_rerouted | 154 |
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
| derived/FF | setup | 20055 | -10.2 | -5.4 | 1.0 | 12.5 | 18.1 | -19.8 | 38.7 | 6.1 |
| derived/FF | hold | 20033 | -10.6 | -6.5 | -0.1 | 5.0 | 9.0 | -29.8 | 15.0 | 3.7 |
| derived/SS | setup | 20055 | -10.3 | -6.1 | 1.2 | 11.3 | 17.9 | -18.3 | 27.7 | 5.6 |
| derived/SS | hold | 20033 | -9.6 | -5.8 | -0.2 | 5.0 | 8.7 | -21.3 | 15.1 | 3.2 |
| derived/TT | setup | 20055 | -10.1 | -5.6 | 1.0 | 11.9 | 18.2 | -18.0 | 33.5 | 5.7 |
| derived/TT | hold | 20033 | -9.8 | -5.9 | -0.1 | 5.0 | 8.3 | -25.8 | 15.3 | 3.4 |
| func/FF | setup | 20055 | -10.2 | -5.4 | 1.0 | 12.5 | 18.1 | -19.8 | 38.7 | 6.1 |
| func/FF | hold | 20033 | -10.6 | -6.5 | -0.1 | 5.0 | 9.0 | -29.8 | 15.0 | 3.7 |
| func/SS | setup | 20055 | -10.3 | -6.2 | 1.2 | 11.3 | 17.9 | -18.3 | 27.7 | 5.6 |
| func/SS | hold | 20033 | -9.6 | -5.8 | -0.2 | 5.0 | 8.7 | -21.3 | 15.1 | 3.2 |
| func/TT | setup | 20055 | -10.1 | -5.6 | 1.0 | 11.9 | 18.2 | -18.0 | 33.5 | 5.7 |
| func/TT | hold | 20033 | -9.8 | -5.9 | -0.1 | 5.0 | 8.3 | -25.8 | 15.3 | 3.4 |

### Stock flow stage times

| stage | minutes | exit |
|---|---|---|
| synth | 1.6 | 0 |
| floorplan | 2.3 | 0 |
| place | 6.8 | 0 |
| cts | 262.5 | 0 |
| route | 77.7 | 0 |
| finish | 6.8 | 0 |


