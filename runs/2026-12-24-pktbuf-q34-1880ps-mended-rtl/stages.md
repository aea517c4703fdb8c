<!-- written by flow/stage_record.py build/pktbuf_q34 start-p1880 spef-p1880 --out runs/2026-12-24-pktbuf-q34-1880ps-mended-rtl/stages.md -->

# Stage record of pktbuf_q34

## start-p1880

| item | value |
|---|---|
| key | fc9bf5837127e59e4bca4e4d98b439a565795b602d8051c0b91f5504e0083f1f |
| inputs | 29, list digest 8d34e16715a0db8ac4f92ee08422d8bc569a4efc44bf8e143b8910cae95b27c6 |
| started | 2026-12-24T17:15:04Z |
| seconds | 11597 |

### Declared outputs

| file | bytes | sha256 | on disk now |
|---|---|---|---|
| results/asap7/pktbuf_q34/base/1_synth.odb | 33935365 | 3c8ccf6c8a498a26a5a15275f21341fc7d7c18af70f9cd931cb49f14f1dcc8b6 | same |
| results/asap7/pktbuf_q34/base/2_1_floorplan.odb | 37645484 | f4a1342bf98a357bb32eb75943522ae497356fa0f2b433a70812cf45a481fa1d | same |
| results/asap7/pktbuf_q34/base/2_2_floorplan_macro.odb | 37645484 | 82fddb67c27d52209ad63871b61c95c92c6025945144b4a4fc0d35e612872061 | same |
| results/asap7/pktbuf_q34/base/2_3_floorplan_tapcell.odb | 38853355 | 4f4de3cdb3b1628864de7a0334f337bf72b5fb8f6a197404dac55c810535a4f0 | same |
| results/asap7/pktbuf_q34/base/2_4_floorplan_pdn.odb | 41040710 | 27c25d109f0aefb6643b611523d7ebdb54284658abe48ef910dd79524640b933 | same |
| results/asap7/pktbuf_q34/base/2_floorplan.odb | 41040710 | 27c25d109f0aefb6643b611523d7ebdb54284658abe48ef910dd79524640b933 | same |
| results/asap7/pktbuf_q34/base/3_1_place_gp_skip_io.odb | 41040710 | def12badcc341e6f203dfbbb091ad990b3d03f10170ba51cb9573ac9a80a2b62 | same |
| results/asap7/pktbuf_q34/base/3_2_place_iop.odb | 41049034 | cb0e1c6e84e09c2d3197d4366e4f1e61d524988d3cb6c4808f9c26a20875385b | same |
| results/asap7/pktbuf_q34/base/3_3_place_gp.odb | 40659005 | 35c123a464a797c812d20a5a37958cc5201ed3a3543c1dfb64140167fff6ccc8 | same |
| results/asap7/pktbuf_q34/base/3_4_place_resized.odb | 40659005 | 35c123a464a797c812d20a5a37958cc5201ed3a3543c1dfb64140167fff6ccc8 | same |
| results/asap7/pktbuf_q34/base/3_5_place_dp.odb | 40659005 | 65add317a3eb4f56fa6061d33d49eb3698282629956484e2c2f4c7dcbf7af8bc | same |
| results/asap7/pktbuf_q34/base/3_place.odb | 40659005 | 65add317a3eb4f56fa6061d33d49eb3698282629956484e2c2f4c7dcbf7af8bc | same |
| results/asap7/pktbuf_q34/base/4_1_cts.odb | 44199589 | 3b7acf071299fd0169bf1f929feb711df6347312c2b9ae03b940da38db14a146 | same |
| results/asap7/pktbuf_q34/base/4_cts.odb | 44199589 | 3b7acf071299fd0169bf1f929feb711df6347312c2b9ae03b940da38db14a146 | same |
| results/asap7/pktbuf_q34/base/5_1_grt.odb | 78436812 | 8f1458d4ab30a8a0cd815a35057734b17e0e5aaf8a5325fa4b1774ec2fcfd2c1 | same |
| results/asap7/pktbuf_q34/base/5_2_route.odb | 116696433 | 31dfb533ab82b2e7ce236b86017a12f7d8caa157e492812741596690b29abff8 | same |
| results/asap7/pktbuf_q34/base/5_3_fillcell.odb | 132506697 | 202146f22aef4e6d3ec649702d3d66e20887e43b3214b255107a72ca45f31c90 | same |
| results/asap7/pktbuf_q34/base/5_route.odb | 132506697 | 202146f22aef4e6d3ec649702d3d66e20887e43b3214b255107a72ca45f31c90 | same |
| results/asap7/pktbuf_q34/base/6_1_fill.odb | 132506697 | 202146f22aef4e6d3ec649702d3d66e20887e43b3214b255107a72ca45f31c90 | same |
| results/asap7/pktbuf_q34/base/6_final.def | 91017778 | 1aa1a7f1c21eb7934326019782c2824947223a3e6ce0a264a49f12da4785b15f | same |
| results/asap7/pktbuf_q34/base/6_final.gds | 94826442 | dc00878c35332e4d6419e78496a1029f6edb5ff90fb1e9fecba77425b66df296 | same |
| results/asap7/pktbuf_q34/base/6_final.odb | 132506697 | a0d8ed0ce62b0c813b75fb404abf0c3b089f85fadff549ede15d155108a0bdb4 | same |
| results/asap7/pktbuf_q34/base/6_final.sdc | 82650 | 01513de40fff22870413b44f1000355a11742fdc5cd7688232ce38d191575e91 | same |
| results/asap7/pktbuf_q34/base/6_final.spef | 114377417 | 8d0702fce9670ffa0cafda4be23f11025044c2c21458988425a9a36a0696e321 | same |
| results/asap7/pktbuf_q34/base/6_final.v | 10009129 | f049998fd698079ae41129c19f7133ea3c8f041f1c0da48b2a61ecbfe3ada50d | same |

### ORFS steps of pktbuf_q34

| step | log | elapsed | peak MB | odb SHA-1 head |
|---|---|---|---|---|
| 1_1_yosys_canonicalize | done | 0:03.40 | 102 |  |
| 1_2_yosys | done | 2:31.60 | 619 |  |
| 1_synth | done | 0:20.21 | 832 | 763cb6d4ed947a71544c |
| 2_1_floorplan | done | 2:48.29 | 1078 | e902d0df54959ba9a60b |
| 2_2_floorplan_macro | done | 0:13.49 | 780 | e6e2a0dc7170f51c1979 |
| 2_3_floorplan_tapcell | done | 0:13.27 | 737 | a17d8f34c78dcd26f56c |
| 2_4_floorplan_pdn | done | 0:14.56 | 825 | d153e979c6aee275519d |
| 3_1_place_gp_skip_io | done | 0:35.27 | 889 | c998b299e0d341d73a8a |
| 3_2_place_iop | done | 0:15.61 | 787 | f6459ad1e99b3bc46e33 |
| 3_3_place_gp | done | 6:25.29 | 1761 | 8d8b5059a1de84004b53 |
| 3_4_place_resized | done | 2:34.09 | 1316 | 8d8b5059a1de84004b53 |
| 3_5_place_dp | done | 2:39.82 | 1430 | c96a7b1f8371789cc815 |
| 4_1_cts | done | 33:23.51 | 1979 | 9966a5638d972037b422 |
| 5_1_grt | done | 47:38.72 | 2723 | 32e921276a060dd8da61 |
| 5_2_route | done | 1:25:00 | 21283 | ad9c87b3348f30ffd137 |
| 5_3_fillcell | done | 0:19.86 | 1000 | 51fdd36b2aae94cd5eb4 |
| 6_1_fill | done | 0:14.06 | 872 | 51fdd36b2aae94cd5eb4 |
| 6_1_merge | done | 0:11.11 | 743 |  |
| 6_report | done | 7:00.53 | 3481 |  |

### ORFS results of pktbuf_q34

| file | bytes | sha256 | note |
|---|---|---|---|
| 1_2_yosys.sdc | 7465 | 9685d33c93f091f811c09b05417cefd98403c4b24819fb00a92691f17cd1f094 |  |
| 1_2_yosys.v | 11247478 | eab85f57ad967e9c7324f8ff13c057a67bc1936a71d72db36d87e33f02241a47 |  |
| 1_synth.odb | 33935365 | 3c8ccf6c8a498a26a5a15275f21341fc7d7c18af70f9cd931cb49f14f1dcc8b6 |  |
| 1_synth.sdc | 50297 | 9cfccee4a872f07240eb035b47ce555822c55dbc2c283991b1b524831093eede |  |
| 2_1_floorplan.odb | 37645484 | f4a1342bf98a357bb32eb75943522ae497356fa0f2b433a70812cf45a481fa1d |  |
| 2_1_floorplan.sdc | 50297 | 9cfccee4a872f07240eb035b47ce555822c55dbc2c283991b1b524831093eede |  |
| 2_2_floorplan_macro.odb | 37645484 | 82fddb67c27d52209ad63871b61c95c92c6025945144b4a4fc0d35e612872061 |  |
| 2_3_floorplan_tapcell.odb | 38853355 | 4f4de3cdb3b1628864de7a0334f337bf72b5fb8f6a197404dac55c810535a4f0 |  |
| 2_4_floorplan_pdn.odb | 41040710 | 27c25d109f0aefb6643b611523d7ebdb54284658abe48ef910dd79524640b933 |  |
| 2_floorplan.odb | 41040710 | 27c25d109f0aefb6643b611523d7ebdb54284658abe48ef910dd79524640b933 |  |
| 2_floorplan.sdc | 50297 | 9cfccee4a872f07240eb035b47ce555822c55dbc2c283991b1b524831093eede |  |
| 3_1_place_gp_skip_io.odb | 41040710 | def12badcc341e6f203dfbbb091ad990b3d03f10170ba51cb9573ac9a80a2b62 |  |
| 3_2_place_iop.odb | 41049034 | cb0e1c6e84e09c2d3197d4366e4f1e61d524988d3cb6c4808f9c26a20875385b |  |
| 3_3_place_gp.odb | 40659005 | 35c123a464a797c812d20a5a37958cc5201ed3a3543c1dfb64140167fff6ccc8 |  |
| 3_4_place_resized.odb | 40659005 | 35c123a464a797c812d20a5a37958cc5201ed3a3543c1dfb64140167fff6ccc8 |  |
| 3_5_place_dp.odb | 40659005 | 65add317a3eb4f56fa6061d33d49eb3698282629956484e2c2f4c7dcbf7af8bc |  |
| 3_place.odb | 40659005 | 65add317a3eb4f56fa6061d33d49eb3698282629956484e2c2f4c7dcbf7af8bc |  |
| 3_place.sdc | 50297 | 9cfccee4a872f07240eb035b47ce555822c55dbc2c283991b1b524831093eede |  |
| 4_1_cts.odb | 44199589 | 3b7acf071299fd0169bf1f929feb711df6347312c2b9ae03b940da38db14a146 |  |
| 4_cts.odb | 44199589 | 3b7acf071299fd0169bf1f929feb711df6347312c2b9ae03b940da38db14a146 |  |
| 4_cts.sdc | 82650 | 01513de40fff22870413b44f1000355a11742fdc5cd7688232ce38d191575e91 |  |
| 5_1_grt.odb | 78436812 | 8f1458d4ab30a8a0cd815a35057734b17e0e5aaf8a5325fa4b1774ec2fcfd2c1 |  |
| 5_1_grt.sdc | 82650 | 01513de40fff22870413b44f1000355a11742fdc5cd7688232ce38d191575e91 |  |
| 5_2_route.odb | 116696433 | 31dfb533ab82b2e7ce236b86017a12f7d8caa157e492812741596690b29abff8 |  |
| 5_3_fillcell.odb | 132506697 | 202146f22aef4e6d3ec649702d3d66e20887e43b3214b255107a72ca45f31c90 |  |
| 5_route.odb | 132506697 | 202146f22aef4e6d3ec649702d3d66e20887e43b3214b255107a72ca45f31c90 |  |
| 5_route.sdc | 82650 | 01513de40fff22870413b44f1000355a11742fdc5cd7688232ce38d191575e91 |  |
| 6_1_fill.odb | 132506697 | 202146f22aef4e6d3ec649702d3d66e20887e43b3214b255107a72ca45f31c90 |  |
| 6_1_fill.sdc | 82650 | 01513de40fff22870413b44f1000355a11742fdc5cd7688232ce38d191575e91 |  |
| 6_1_merged.gds | 94826442 | dc00878c35332e4d6419e78496a1029f6edb5ff90fb1e9fecba77425b66df296 |  |
| 6_final.def | 91017778 | 1aa1a7f1c21eb7934326019782c2824947223a3e6ce0a264a49f12da4785b15f |  |
| 6_final.gds | 94826442 | dc00878c35332e4d6419e78496a1029f6edb5ff90fb1e9fecba77425b66df296 |  |
| 6_final.odb | 132506697 | a0d8ed0ce62b0c813b75fb404abf0c3b089f85fadff549ede15d155108a0bdb4 |  |
| 6_final.sdc | 82650 | 01513de40fff22870413b44f1000355a11742fdc5cd7688232ce38d191575e91 |  |
| 6_final.spef | 114377417 | 8d0702fce9670ffa0cafda4be23f11025044c2c21458988425a9a36a0696e321 |  |
| 6_final.v | 10009129 | f049998fd698079ae41129c19f7133ea3c8f041f1c0da48b2a61ecbfe3ada50d |  |

### ORFS target times

| target | seconds | exit |
|---|---|---|
| synth | 179 | 0 |
| floorplan | 215 | 0 |
| place | 758 | 0 |
| cts | 2006 | 0 |
| route | 7985 | 0 |
| finish | 455 | 0 |

### Repair in 4_1_cts.log (done, 1299 lines)

#### repair_timing run 1

```
repair_timing -setup_margin 0 -hold_margin 20 -repair_tns 100 -verbose
[INFO RSZ-0100] Repair move sequence: UnbufferMove VTSwapSpeed SizeUpMove SwapPinsMove BufferMove CloneMove SplitLoadMove 
[INFO RSZ-0094] Found 484 endpoints with setup violations.
[INFO RSZ-0099] Repairing 484 out of 484 (100.00%) violating endpoints...
```

Setup repair at every 500 iterations, as printed:

| iterations | row | WNS | StTNS | EnTNS | Viol Endpts | log line | note |
|---|---|---|---|---|---|---|---|
| 0 | 0* | -396.360 | -17057.5 | -169355.9 | 484 | 424 |  |
| 500 | 500* | -103.940 | -15371.1 | -36936.6 | 484 | 480 |  |
| 1000 | 1000* | -94.475 | -15322.5 | -34982.3 | 484 | 604 |  |
| last count | 1400+ | -93.847 | -15295.4 | -33097.2 | 481 | 829 |  |
| final | final | -94.205 | -15192.8 | -32087.7 | 452 | 830 |  |

```
[INFO RSZ-0059] Removed 1 buffers.
[INFO RSZ-0040] Inserted 68 buffers.
[INFO RSZ-0051] Resized 543 instances: 164 up, 0 up match, 0 down, 379 VT
[INFO RSZ-0043] Swapped pins on 137 instances.
[INFO RSZ-0049] Cloned 14 instances.
[WARNING RSZ-0062] Unable to repair all setup violations.
```

Hold repair, first and last rows:

| row | Resized | Buffers | Area | WNS | TNS | log line |
|---|---|---|---|---|---|---|
| 0 | 0 | 0 | +0.0% | -58.896 | -7860.489 | 841 |
| final | 0 | 7569 | +4.1% | 9.093 | 0.000 | 1268 |

Hold repair summary:

```
[INFO RSZ-0046] Found 3661 endpoints with hold violations.
[WARNING RSZ-0064] Unable to repair all hold checks within margin.
[INFO RSZ-0032] Inserted 7569 hold buffers.
```

```
Took 1719 seconds: repair_timing -setup_margin 0 -hold_margin 20 -repair_tns 100 -verbose
```

After the repair and detailed placement:

```
wns max -94.21
tns max -32025.17
```

### Repair in 5_1_grt.log (done, 1229 lines)

#### repair_timing run 1

```
repair_timing -setup_margin 0 -hold_margin 20 -repair_tns 100 -verbose
[INFO RSZ-0100] Repair move sequence: UnbufferMove VTSwapSpeed SizeUpMove SwapPinsMove BufferMove CloneMove SplitLoadMove 
[INFO RSZ-0094] Found 527 endpoints with setup violations.
[INFO RSZ-0099] Repairing 527 out of 527 (100.00%) violating endpoints...
```

Setup repair at every 500 iterations, as printed:

| iterations | row | WNS | StTNS | EnTNS | Viol Endpts | log line | note |
|---|---|---|---|---|---|---|---|
| 0 | 0* | -196.297 | -17559.3 | -74113.9 | 527 | 563 |  |
| 500 | 500* | -181.036 | -17496.1 | -66833.2 | 527 | 678 |  |
| 1000 | 1000* | -163.190 | -17403.3 | -66953.8 | 527 | 795 | 1 of 2 different rows |
| 1000 | 1000* | -162.637 | -17401.1 | -66639.2 | 527 | 796 | 2 of 2 different rows |
| 1500 | 1500* | -173.040 | -17452.8 | -68712.2 | 527 | 927 | 1 of 2 different rows |
| 1500 | 1500* | -162.047 | -17398.2 | -66985.0 | 527 | 928 | 2 of 2 different rows |
| last count | 1800+ | -162.047 | -17398.2 | -66889.7 | 527 | 1162 |  |
| final | final | -162.278 | -17399.3 | -66517.8 | 527 | 1163 |  |

```
[INFO RSZ-0059] Removed 4 buffers.
[INFO RSZ-0040] Inserted 41 buffers.
[INFO RSZ-0051] Resized 202 instances: 67 up, 0 up match, 0 down, 135 VT
[INFO RSZ-0043] Swapped pins on 97 instances.
[INFO RSZ-0049] Cloned 8 instances.
[WARNING RSZ-0062] Unable to repair all setup violations.
```

Hold repair, first and last rows:

| row | Resized | Buffers | Area | WNS | TNS | log line |
|---|---|---|---|---|---|---|
| 0 | 0 | 0 | +0.0% | 5.065 | 0.000 | 1174 |
| final | 0 | 38 | +0.0% | 5.065 | 0.000 | 1180 |

Hold repair summary:

```
[INFO RSZ-0046] Found 46 endpoints with hold violations.
[WARNING RSZ-0064] Unable to repair all hold checks within margin.
[INFO RSZ-0032] Inserted 38 hold buffers.
```

```
Took 2097 seconds: repair_timing -setup_margin 0 -hold_margin 20 -repair_tns 100 -verbose
```

## spef-p1880

| item | value |
|---|---|
| key | b705528050e6422fca2cb67c679fd2a0fe379670171c6b5e0f72b7b6d35dfb81 (key file; no manifest, so the stage is running or stopped) |
| inputs | no manifest |
| started | no manifest |
| seconds | no manifest |
