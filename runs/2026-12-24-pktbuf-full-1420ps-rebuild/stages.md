<!-- written by flow/stage_record.py build/pktbuf --out runs/2026-12-24-pktbuf-full-1420ps-rebuild/stages.md -->

# Stage record of pktbuf

## start-p1420

| item | value |
|---|---|
| key | cd76015042c35ab190d83db108de8219a6dd1e55d64df09ef63e9f48c3c5c5f7 (key file; no manifest, so the stage is running or stopped) |
| inputs | no manifest |
| started | no manifest |
| seconds | no manifest |

### ORFS steps of pktbuf_full

| step | log | elapsed | peak MB | odb SHA-1 head |
|---|---|---|---|---|
| 1_1_yosys_canonicalize | done | 0:03.46 | 102 |  |
| 1_2_yosys | done | 1:32.87 | 592 |  |
| 1_synth | done | 0:12.82 | 820 | fa3fda4ec7c49dd07eb0 |
| 2_1_floorplan | done | 1:54.66 | 1043 | 2c6c5a3aa4d4ae115d09 |
| 2_2_floorplan_macro | done | 0:11.05 | 771 | 67b7357827df01b89a1b |
| 2_3_floorplan_tapcell | done | 0:10.60 | 731 | 9e39f4c06a6dc9898fef |
| 2_4_floorplan_pdn | done | 0:11.52 | 813 | d00ab1f7f107c6ca53ed |
| 3_1_place_gp_skip_io | done | 0:28.62 | 876 | 9670a5ce9a8f0cf938a6 |
| 3_2_place_iop | done | 0:11.03 | 778 | 7e9fa602e46826a05238 |
| 3_3_place_gp | done | 3:38.79 | 1708 | a786224fbd5b3926e9c8 |
| 3_4_place_resized | done | 1:47.39 | 1192 | a786224fbd5b3926e9c8 |
| 3_5_place_dp | done | 1:49.71 | 1303 | c711e85689c0f51d1b65 |
| 4_1_cts | running |  |  |  |

### ORFS results of pktbuf_full

| file | bytes | sha256 | note |
|---|---|---|---|
| 1_2_yosys.sdc | 7382 | 6f9de2580793e76f654d5f68a68e1165aba0bbeedc1de712ab21201bdb074482 |  |
| 1_2_yosys.v | 10591655 | 8ab7f89be545259f92e25243618f7c71d83f089a144e9dcaf4e6c0b75970f379 |  |
| 1_synth.odb | 31429590 | 00bb0b3369fc752874846dc88e65bdf2678da86c90c3df061273eecc19845469 |  |
| 1_synth.sdc | 50057 | 537de3d412e2fc1d94952b96fa1c3016b1d59730317d4adb8501043f0d963f78 |  |
| 2_1_floorplan.odb | 34855048 | ef77ce761641c11c4e64d5a11993eb9a11585ce3413e3bf77cb17d047b683441 |  |
| 2_1_floorplan.sdc | 50057 | 537de3d412e2fc1d94952b96fa1c3016b1d59730317d4adb8501043f0d963f78 |  |
| 2_2_floorplan_macro.odb | 34855048 | 3a45d9ed4f611a6d693236cca9a6c710a11dc44916d05d4cb554254d118d5f01 |  |
| 2_3_floorplan_tapcell.odb | 35997383 | 686135f14b194e8d353c9ad4ba1141f33326455b4ba06fd9aa976ffbb530f197 |  |
| 2_4_floorplan_pdn.odb | 38184738 | c4c1a23a2c787d8ec7903b92b3584c9d4cd0ab10a57d903822a2b0a33af66e93 |  |
| 2_floorplan.odb | 38184738 | c4c1a23a2c787d8ec7903b92b3584c9d4cd0ab10a57d903822a2b0a33af66e93 |  |
| 2_floorplan.sdc | 50057 | 537de3d412e2fc1d94952b96fa1c3016b1d59730317d4adb8501043f0d963f78 |  |
| 3_1_place_gp_skip_io.odb | 38184738 | 9f76d51a8e3e7778b4ba753aab6b01caee4dedbc417499312dc320a51cf40745 |  |
| 3_2_place_iop.odb | 38202234 | 619a887f38b2fba2171046ea172cb3bd7862ae1396a79916a6a37a7b3e348b7a |  |
| 3_3_place_gp.odb | 38191655 | 505fb8ab0232a1d3b4344f3f55e866df32f03b642fbcf5d2eebec52bbcf8c9dd |  |
| 3_4_place_resized.odb | 38191655 | 505fb8ab0232a1d3b4344f3f55e866df32f03b642fbcf5d2eebec52bbcf8c9dd |  |
| 3_5_place_dp.odb | 38191655 | a56195e85731a1462ecb48fe6a69a3c96d483fa189fd401ee604800805335735 |  |
| 3_place.odb | 38191655 | a56195e85731a1462ecb48fe6a69a3c96d483fa189fd401ee604800805335735 |  |
| 3_place.sdc | 50057 | 537de3d412e2fc1d94952b96fa1c3016b1d59730317d4adb8501043f0d963f78 |  |

### ORFS target times

| target | seconds | exit |
|---|---|---|
| synth | 112 | 0 |
| floorplan | 152 | 0 |
| place | 481 | 0 |

### Repair in 4_1_cts.tmp.log (running, 1233 lines)

#### repair_timing run 1

```
repair_timing -setup_margin 0 -hold_margin 20 -repair_tns 100 -verbose
[INFO RSZ-0100] Repair move sequence: UnbufferMove VTSwapSpeed SizeUpMove SwapPinsMove BufferMove CloneMove SplitLoadMove 
[INFO RSZ-0094] Found 1203 endpoints with setup violations.
[INFO RSZ-0099] Repairing 1203 out of 1203 (100.00%) violating endpoints...
```

Setup repair at every 500 iterations, as printed:

| iterations | row | WNS | StTNS | EnTNS | Viol Endpts | log line | note |
|---|---|---|---|---|---|---|---|
| 0 | 0* | -571.468 | -222070.8 | -338359.8 | 1203 | 419 |  |
| 500 | 500* | -246.845 | -127357.9 | -160234.6 | 1203 | 469 |  |
| 1000 | 1000* | -188.152 | -100857.1 | -121453.1 | 1203 | 519 |  |
| 1500 | 1500* | -142.745 | -76383.8 | -87963.1 | 1203 | 569 |  |
| 2000 | 2000* | -105.856 | -59680.4 | -57502.1 | 1203 | 619 |  |
| 2500 | 2500* | -99.251 | -55696.8 | -51766.8 | 1203 | 741 |  |
| 3000 | 3000* | -98.829 | -55642.4 | -51358.1 | 1203 | 885 | 1 of 2 different rows |
| 3000 | 3000+ | -98.829 | -55642.4 | -51358.1 | 756 | 888 | 2 of 2 different rows |
| last count | 3200+ | -98.648 | -50806.2 | -46435.1 | 756 | 938 |  |
| final | final | -98.566 | -44273.1 | -37558.4 | 584 | 939 |  |

```
[INFO RSZ-0059] Removed 4 buffers.
[INFO RSZ-0045] Inserted 145 buffers, 1 to split loads.
[INFO RSZ-0051] Resized 2900 instances: 308 up, 0 up match, 0 down, 2592 VT
[INFO RSZ-0043] Swapped pins on 296 instances.
[INFO RSZ-0049] Cloned 21 instances.
[WARNING RSZ-0062] Unable to repair all setup violations.
```

Hold repair, first and last rows:

| row | Resized | Buffers | Area | WNS | TNS | log line |
|---|---|---|---|---|---|---|
| 0 | 0 | 0 | +0.0% | -44.949 | -7826.107 | 950 |
| 2830 | 1 | 5626 | +3.2% | -12.054 | -29.252 | 1233 |

Hold repair summary:

```
[INFO RSZ-0046] Found 3492 endpoints with hold violations.
```
