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

### Start, as judged: worst slack by capturing clock (ps)

| scene | clock | setup | hold |
|---|---|---|---|
| derived/FF | egr_div | 1066.4 | 18.8 |
| derived/FF | ing_clk | 267.9 | 10.5 |
| derived/FF | rb_clk | 1112.9 | 19.7 |
| derived/SS | egr_div | 964.5 | 49.1 |
| derived/SS | ing_clk | -75.7 | 35.6 |
| derived/SS | rb_clk | 1014.1 | 37.8 |
| derived/TT | egr_div | 1030.0 | 33.4 |
| derived/TT | ing_clk | 145.1 | 23.1 |
| derived/TT | rb_clk | 1100.0 | 28.8 |
| func/FF | egr_clk | 550.8 | 18.8 |
| func/FF | ing_clk | 267.9 | 10.5 |
| func/FF | rb_clk | 1112.9 | 19.7 |
| func/SS | egr_clk | 42.3 | 47.3 |
| func/SS | ing_clk | -75.7 | 35.6 |
| func/SS | rb_clk | 1014.1 | 37.8 |
| func/TT | egr_clk | 368.3 | 33.4 |
| func/TT | ing_clk | 145.1 | 23.1 |
| func/TT | rb_clk | 1100.0 | 28.8 |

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
| check sdc | pass |
| check slack | fail |

### Matched reference, as judged

| scene | WNS ps | TNS ps | setup | WHS ps | THS ps | hold | slew | cap | fanout |
|---|---|---|---|---|---|---|---|---|---|
| derived/FF | 268.4 | 0.0 | 0 | 10.5 | 0.0 | 0 | 0 | 0 | 0 |
| derived/SS | -75.9 | -134.8 | 3 | 35.4 | 0.0 | 0 | 0 | 0 | 0 |
| derived/TT | 148.3 | 0.0 | 0 | 23.1 | 0.0 | 0 | 0 | 0 | 0 |
| func/FF | 268.4 | 0.0 | 0 | 10.5 | 0.0 | 0 | 0 | 0 | 0 |
| func/SS | -75.9 | -134.8 | 3 | 35.4 | 0.0 | 0 | 0 | 0 | 0 |
| func/TT | 148.3 | 0.0 | 0 | 23.1 | 0.0 | 0 | 0 | 0 | 0 |

### Matched reference, as judged: worst slack by capturing clock (ps)

| scene | clock | setup | hold |
|---|---|---|---|
| derived/FF | egr_div | 1066.4 | 18.8 |
| derived/FF | ing_clk | 268.4 | 10.5 |
| derived/FF | rb_clk | 1112.9 | 19.7 |
| derived/SS | egr_div | 964.5 | 49.3 |
| derived/SS | ing_clk | -75.9 | 35.4 |
| derived/SS | rb_clk | 1014.1 | 37.8 |
| derived/TT | egr_div | 1030.0 | 33.4 |
| derived/TT | ing_clk | 148.3 | 23.1 |
| derived/TT | rb_clk | 1100.0 | 28.8 |
| func/FF | egr_clk | 550.4 | 18.8 |
| func/FF | ing_clk | 268.4 | 10.5 |
| func/FF | rb_clk | 1112.9 | 19.7 |
| func/SS | egr_clk | 41.9 | 47.5 |
| func/SS | ing_clk | -75.9 | 35.4 |
| func/SS | rb_clk | 1014.1 | 37.8 |
| func/TT | egr_clk | 367.9 | 33.4 |
| func/TT | ing_clk | 148.3 | 23.1 |
| func/TT | rb_clk | 1100.0 | 28.8 |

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
| nets_rerouted | 63 |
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
| derived/FF | 268.3 | 0.0 | 0 | 10.5 | 0.0 | 0 | 0 | 0 | 0 |
| derived/SS | -73.8 | -85.5 | 3 | 35.4 | 0.0 | 0 | 0 | 0 | 0 |
| derived/TT | 149.2 | 0.0 | 0 | 23.1 | 0.0 | 0 | 0 | 0 | 0 |
| func/FF | 268.3 | 0.0 | 0 | 10.5 | 0.0 | 0 | 0 | 0 | 0 |
| func/SS | -73.8 | -85.5 | 3 | 35.4 | 0.0 | 0 | 0 | 0 | 0 |
| func/TT | 149.2 | 0.0 | 0 | 23.1 | 0.0 | 0 | 0 | 0 | 0 |

### ECO result, as judged: worst slack by capturing clock (ps)

| scene | clock | setup | hold |
|---|---|---|---|
| derived/FF | egr_div | 1066.4 | 18.8 |
| derived/FF | ing_clk | 268.3 | 10.5 |
| derived/FF | rb_clk | 1112.9 | 19.7 |
| derived/SS | egr_div | 964.5 | 49.3 |
| derived/SS | ing_clk | -73.8 | 35.4 |
| derived/SS | rb_clk | 1014.1 | 37.8 |
| derived/TT | egr_div | 1030.0 | 33.4 |
| derived/TT | ing_clk | 149.2 | 23.1 |
| derived/TT | rb_clk | 1100.0 | 28.8 |
| func/FF | egr_clk | 550.4 | 18.8 |
| func/FF | ing_clk | 268.3 | 10.5 |
| func/FF | rb_clk | 1112.9 | 19.7 |
| func/SS | egr_clk | 41.9 | 47.5 |
| func/SS | ing_clk | -73.8 | 35.4 |
| func/SS | rb_clk | 1014.1 | 37.8 |
| func/TT | egr_clk | 367.9 | 33.4 |
| func/TT | ing_clk | 149.2 | 23.1 |
| func/TT | rb_clk | 1100.0 | 28.8 |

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
| cells_resized | 9 |
| cells_moved | 1 |
| nets_rerouted | 72 |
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

### Stock flow stage times

| stage | minutes | exit |
|---|---|---|
| synth | 0.7 | 0 |
| floorplan | 1.4 | 0 |
| place | 3.7 | 0 |
| cts | 3.1 | 0 |
| route | 14.2 | 0 |
| finish | 1.4 | 0 |

- stage eco: 8.2 min
- stage reference: 8.3 min
- stage teco: 1.8 min

