<!-- written by flow/record.py --block pktbuf_small_tight --period 1150 -->

### Start, as judged

| scene | WNS ps | TNS ps | setup | WHS ps | THS ps | hold | slew | cap | fanout |
|---|---|---|---|---|---|---|---|---|---|
| derived/FF | 288.3 | 0.0 | 0 | -16.9 | -316.0 | 53 | 21 | 18 | 0 |
| derived/SS | -78.4 | -119.9 | 2 | 7.1 | 0.0 | 0 | 118 | 14 | 0 |
| derived/TT | 174.2 | 0.0 | 0 | -2.3 | -22.2 | 16 | 18 | 16 | 0 |
| func/FF | 288.3 | 0.0 | 0 | -16.9 | -318.5 | 53 | 21 | 18 | 0 |
| func/SS | -78.4 | -119.9 | 2 | 5.1 | 0.0 | 0 | 118 | 14 | 0 |
| func/TT | 174.2 | 0.0 | 0 | -3.1 | -23.7 | 16 | 18 | 16 | 0 |

### Start, as judged: worst slack by capturing clock (ps)

| scene | clock | setup | hold |
|---|---|---|---|
| derived/FF | egr_div | 1073.9 | -16.9 |
| derived/FF | ing_clk | 288.3 | 5.8 |
| derived/FF | rb_clk | 1106.9 | -15.5 |
| derived/SS | egr_div | 1001.9 | 7.1 |
| derived/SS | ing_clk | -78.4 | 29.2 |
| derived/SS | rb_clk | 1028.6 | 7.5 |
| derived/TT | egr_div | 1047.7 | -2.3 |
| derived/TT | ing_clk | 174.2 | 16.9 |
| derived/TT | rb_clk | 1090.0 | -2.0 |
| func/FF | egr_clk | 566.7 | -16.9 |
| func/FF | ing_clk | 288.3 | 5.8 |
| func/FF | rb_clk | 1106.9 | -15.5 |
| func/SS | egr_clk | 45.9 | 5.1 |
| func/SS | ing_clk | -78.4 | 29.2 |
| func/SS | rb_clk | 1028.6 | 7.5 |
| func/TT | egr_clk | 383.5 | -3.1 |
| func/TT | ing_clk | 174.2 | 16.9 |
| func/TT | rb_clk | 1090.0 | -2.0 |

### Start, as judged: signoff figures (FAIL)

| figure | value |
|---|---|
| cell_area_um2 | 1271.0 |
| macro_area_um2 | 412.8 |
| utilisation_pct | 66.2 |
| placed_cells | 9513 |
| router_violations | 0 |
| setup_slack_ns | -0.1 |
| hold_slack_ns | -0.0 |
| clock_skew_ns | 0.0 |
| check clocks | pass |
| check constrained | pass |
| check corners | pass |
| check electrical | fail |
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
| derived/FF | 288.4 | 0.0 | 0 | -16.9 | -324.3 | 54 | 6 | 18 | 0 |
| derived/SS | -76.3 | -117.0 | 2 | 6.1 | 0.0 | 0 | 61 | 13 | 0 |
| derived/TT | 171.6 | 0.0 | 0 | -2.6 | -22.0 | 17 | 5 | 15 | 0 |
| func/FF | 288.4 | 0.0 | 0 | -16.9 | -326.8 | 54 | 6 | 18 | 0 |
| func/SS | -76.3 | -117.0 | 2 | 3.9 | 0.0 | 0 | 61 | 13 | 0 |
| func/TT | 171.6 | 0.0 | 0 | -4.2 | -23.5 | 17 | 5 | 15 | 0 |

### No-edit rerun, as judged: worst slack by capturing clock (ps)

| scene | clock | setup | hold |
|---|---|---|---|
| derived/FF | egr_div | 1073.6 | -16.9 |
| derived/FF | ing_clk | 288.4 | 5.6 |
| derived/FF | rb_clk | 1106.1 | -16.1 |
| derived/SS | egr_div | 1000.3 | 6.1 |
| derived/SS | ing_clk | -76.3 | 28.7 |
| derived/SS | rb_clk | 1029.3 | 7.3 |
| derived/TT | egr_div | 1047.3 | -2.6 |
| derived/TT | ing_clk | 171.6 | 18.9 |
| derived/TT | rb_clk | 1089.0 | -2.5 |
| func/FF | egr_clk | 570.3 | -16.9 |
| func/FF | ing_clk | 288.4 | 5.6 |
| func/FF | rb_clk | 1106.1 | -16.1 |
| func/SS | egr_clk | 45.3 | 3.9 |
| func/SS | ing_clk | -76.3 | 28.7 |
| func/SS | rb_clk | 1029.3 | 7.3 |
| func/TT | egr_clk | 388.1 | -4.2 |
| func/TT | ing_clk | 171.6 | 18.9 |
| func/TT | rb_clk | 1089.0 | -2.5 |

### No-edit rerun, as judged: signoff figures (FAIL)

| figure | value |
|---|---|
| cell_area_um2 | 1271.0 |
| macro_area_um2 | 412.8 |
| utilisation_pct | 66.2 |
| placed_cells | 9513 |
| router_violations | 0 |
| setup_slack_ns | -0.1 |
| hold_slack_ns | -0.0 |
| clock_skew_ns | 0.0 |
| cells_added | 0 |
| cells_resized | 0 |
| cells_moved | 0 |
| nets_rerouted | 5918 |
| check clocks | pass |
| check constrained | pass |
| check corners | pass |
| check electrical | fail |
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
| derived/FF | 290.2 | 0.0 | 0 | -17.1 | -336.7 | 53 | 5 | 18 | 0 |
| derived/SS | -77.5 | -123.3 | 2 | 5.9 | 0.0 | 0 | 52 | 13 | 0 |
| derived/TT | 174.1 | 0.0 | 0 | -2.7 | -29.6 | 22 | 2 | 16 | 0 |
| func/FF | 290.2 | 0.0 | 0 | -17.1 | -339.1 | 53 | 5 | 18 | 0 |
| func/SS | -77.5 | -123.3 | 2 | 3.9 | 0.0 | 0 | 52 | 13 | 0 |
| func/TT | 174.1 | 0.0 | 0 | -4.1 | -31.1 | 22 | 2 | 16 | 0 |

### Matched reference, as judged: worst slack by capturing clock (ps)

| scene | clock | setup | hold |
|---|---|---|---|
| derived/FF | egr_div | 1074.1 | -17.1 |
| derived/FF | ing_clk | 290.2 | 5.2 |
| derived/FF | rb_clk | 1106.9 | -16.2 |
| derived/SS | egr_div | 1002.0 | 5.9 |
| derived/SS | ing_clk | -77.5 | 33.6 |
| derived/SS | rb_clk | 1029.6 | 7.1 |
| derived/TT | egr_div | 1048.0 | -2.6 |
| derived/TT | ing_clk | 174.1 | 16.9 |
| derived/TT | rb_clk | 1090.1 | -2.7 |
| func/FF | egr_clk | 565.9 | -17.1 |
| func/FF | ing_clk | 290.2 | 5.2 |
| func/FF | rb_clk | 1106.9 | -16.2 |
| func/SS | egr_clk | 46.2 | 3.9 |
| func/SS | ing_clk | -77.5 | 33.6 |
| func/SS | rb_clk | 1029.6 | 7.1 |
| func/TT | egr_clk | 382.9 | -4.1 |
| func/TT | ing_clk | 174.1 | 16.9 |
| func/TT | rb_clk | 1090.1 | -2.7 |

### Matched reference, as judged: signoff figures (FAIL)

| figure | value |
|---|---|
| cell_area_um2 | 1271.0 |
| macro_area_um2 | 412.8 |
| utilisation_pct | 66.2 |
| placed_cells | 9513 |
| router_violations | 0 |
| setup_slack_ns | -0.1 |
| hold_slack_ns | -0.0 |
| clock_skew_ns | 0.0 |
| cells_added | 0 |
| cells_resized | 0 |
| cells_moved | 0 |
| nets_rerouted | 1138 |
| check clocks | pass |
| check constrained | pass |
| check corners | pass |
| check electrical | fail |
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
| derived/FF | 290.6 | 0.0 | 0 | -17.3 | -95.3 | 6 | 0 | 0 | 0 |
| derived/SS | -49.1 | -86.1 | 2 | 15.0 | 0.0 | 0 | 0 | 0 | 0 |
| derived/TT | 173.4 | 0.0 | 0 | -2.8 | -10.8 | 5 | 0 | 0 | 0 |
| func/FF | 290.6 | 0.0 | 0 | -17.3 | -95.3 | 6 | 0 | 0 | 0 |
| func/SS | -49.1 | -86.1 | 2 | 15.0 | 0.0 | 0 | 0 | 0 | 0 |
| func/TT | 173.4 | 0.0 | 0 | -2.8 | -10.8 | 5 | 0 | 0 | 0 |

### ECO result, as judged: worst slack by capturing clock (ps)

| scene | clock | setup | hold |
|---|---|---|---|
| derived/FF | egr_div | 1074.1 | -17.3 |
| derived/FF | ing_clk | 290.6 | 6.1 |
| derived/FF | rb_clk | 1108.2 | -16.3 |
| derived/SS | egr_div | 957.6 | 17.4 |
| derived/SS | ing_clk | -49.1 | 29.4 |
| derived/SS | rb_clk | 991.8 | 15.0 |
| derived/TT | egr_div | 1048.1 | -2.7 |
| derived/TT | ing_clk | 173.4 | 19.5 |
| derived/TT | rb_clk | 1088.9 | -2.8 |
| func/FF | egr_clk | 544.4 | -17.3 |
| func/FF | ing_clk | 290.6 | 6.1 |
| func/FF | rb_clk | 1108.2 | -16.3 |
| func/SS | egr_clk | 18.2 | 17.4 |
| func/SS | ing_clk | -49.1 | 29.4 |
| func/SS | rb_clk | 991.8 | 15.0 |
| func/TT | egr_clk | 364.5 | -2.7 |
| func/TT | ing_clk | 173.4 | 19.5 |
| func/TT | rb_clk | 1088.9 | -2.8 |

### ECO result, as judged: signoff figures (FAIL)

| figure | value |
|---|---|
| cell_area_um2 | 1284.7 |
| macro_area_um2 | 412.8 |
| utilisation_pct | 66.8 |
| placed_cells | 9735 |
| router_violations | 0 |
| setup_slack_ns | -0.0 |
| hold_slack_ns | -0.0 |
| clock_skew_ns | 0.0 |
| cells_added | 222 |
| cells_resized | 320 |
| cells_moved | 103 |
| nets_rerouted | 1996 |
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
| derived/FF | setup | 2250 | -9.9 | -5.3 | 0.0 | 5.9 | 11.4 | -12.5 | 15.7 | 3.3 |
| derived/FF | hold | 2232 | -5.5 | -4.0 | 0.0 | 3.8 | 6.5 | -7.6 | 8.4 | 2.0 |
| derived/SS | setup | 2250 | -10.6 | -4.9 | 0.1 | 5.9 | 10.2 | -12.9 | 12.1 | 3.3 |
| derived/SS | hold | 2232 | -6.1 | -3.9 | -0.0 | 3.6 | 7.8 | -8.8 | 9.6 | 2.1 |
| derived/TT | setup | 2250 | -9.2 | -4.9 | 0.1 | 5.9 | 10.4 | -11.8 | 14.2 | 3.2 |
| derived/TT | hold | 2232 | -5.5 | -4.1 | 0.0 | 3.5 | 6.3 | -7.8 | 8.4 | 2.0 |
| func/FF | setup | 2250 | -9.9 | -5.3 | 0.0 | 5.9 | 11.3 | -12.5 | 15.7 | 3.3 |
| func/FF | hold | 2232 | -5.5 | -4.0 | 0.0 | 3.8 | 6.5 | -7.6 | 8.4 | 2.0 |
| func/SS | setup | 2250 | -10.6 | -4.9 | 0.1 | 5.9 | 10.1 | -12.9 | 12.0 | 3.3 |
| func/SS | hold | 2232 | -6.1 | -3.9 | -0.0 | 3.6 | 7.8 | -8.8 | 9.6 | 2.1 |
| func/TT | setup | 2250 | -9.2 | -4.9 | 0.1 | 5.9 | 10.4 | -11.8 | 14.2 | 3.2 |
| func/TT | hold | 2232 | -5.5 | -4.1 | 0.0 | 3.5 | 6.3 | -7.8 | 8.4 | 2.0 |

- stage eco: 10.8 min
- stage reference: 9.4 min
- stage teco: 5.1 min

