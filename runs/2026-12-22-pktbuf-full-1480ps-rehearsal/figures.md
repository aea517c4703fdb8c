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

### Stock flow stage times

| stage | minutes | exit |
|---|---|---|
| synth | 1.6 | 0 |
| floorplan | 2.3 | 0 |
| place | 6.8 | 0 |
| cts | 262.5 | 0 |
| route | 77.7 | 0 |
| finish | 6.8 | 0 |


