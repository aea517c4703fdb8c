<!-- written by flow/stage_record.py build/pktbuf start-p1420 --out runs/2026-12-24-pktbuf-full-1420ps-mended-rtl/stages.md -->

# Stage record of pktbuf

## start-p1420

| item | value |
|---|---|
| key | 33402efd74d5af4f106fddb539e0398a10a2dd4e381c6cfa7ecd2c30af9e56b5 |
| inputs | 29, list digest 39ff612078565b5d56018864211cc175b94bf237551c728a7325043ddeac38e9 |
| started | 2026-12-25T18:55:27Z |
| seconds | 7196 |

### Declared outputs

| file | bytes | sha256 | on disk now |
|---|---|---|---|
| results/asap7/pktbuf_full/base/1_synth.odb | 31325004 | 72a92fe49f306b6a02317a775490b145509cac3e55dfafabb086725efbb79782 | same |
| results/asap7/pktbuf_full/base/2_1_floorplan.odb | 34761980 | 0664d092a08f0d7ecdaa7f08d60b78af821cb8f87365fe9e544ce5bc31513b50 | same |
| results/asap7/pktbuf_full/base/2_2_floorplan_macro.odb | 34761980 | 892397615575c09b10b49fac6715fb66d53e3ec016078e953b96d2be626dcfa1 | same |
| results/asap7/pktbuf_full/base/2_3_floorplan_tapcell.odb | 35901252 | 0cec9f81d63cea195798d43bc2ff75b5584f64e607c54e043c2f30b76da2e5b7 | same |
| results/asap7/pktbuf_full/base/2_4_floorplan_pdn.odb | 38069319 | 96b412613ebafb85b8f26f5345d3f0c91e33df54ee8c9caabf6d4f2ea6d74482 | same |
| results/asap7/pktbuf_full/base/2_floorplan.odb | 38069319 | 96b412613ebafb85b8f26f5345d3f0c91e33df54ee8c9caabf6d4f2ea6d74482 | same |
| results/asap7/pktbuf_full/base/3_1_place_gp_skip_io.odb | 38069319 | 5292087a79aeeead32e64ea3a58e7e77b5c0785821b9b720450d7327013836ff | same |
| results/asap7/pktbuf_full/base/3_2_place_iop.odb | 38077643 | c54a0794a3b428e0cdd47beb198eedd5b9f294391cc6054c63823b4920e5f8b7 | same |
| results/asap7/pktbuf_full/base/3_3_place_gp.odb | 37915928 | 2c9ba4c996c52a5bb74c5b7d92ec479e28a62933633126d4450ba4cb7e5d920f | same |
| results/asap7/pktbuf_full/base/3_4_place_resized.odb | 37915928 | 2c9ba4c996c52a5bb74c5b7d92ec479e28a62933633126d4450ba4cb7e5d920f | same |
| results/asap7/pktbuf_full/base/3_5_place_dp.odb | 37915928 | 273d728e1bb6eafb78c8eb4d835d8cd34dd9444acaa779d8db29ae6ccbe091b9 | same |
| results/asap7/pktbuf_full/base/3_place.odb | 37915928 | 273d728e1bb6eafb78c8eb4d835d8cd34dd9444acaa779d8db29ae6ccbe091b9 | same |
| results/asap7/pktbuf_full/base/4_1_cts.odb | 41909341 | 77e1996ec736b9f007754be2b3b95a7a13e6b16fbf4fb64cd92bd0f1ddfb742f | same |
| results/asap7/pktbuf_full/base/4_cts.odb | 41909341 | 77e1996ec736b9f007754be2b3b95a7a13e6b16fbf4fb64cd92bd0f1ddfb742f | same |
| results/asap7/pktbuf_full/base/5_1_grt.odb | 74373603 | f631fd35a28b88b1722e74085e2008defadc917699a65c859436b701f0388fe7 | same |
| results/asap7/pktbuf_full/base/5_2_route.odb | 109434882 | 245e07107324d4c43ce4253fdecd015e30c2f2af0a465872fdee1d8ad15723e1 | same |
| results/asap7/pktbuf_full/base/5_3_fillcell.odb | 124821728 | 4f3dbdb217f155545017be57663630f293da54b8e2b7f56ea33922d0e6921f8b | same |
| results/asap7/pktbuf_full/base/5_route.odb | 124821728 | 4f3dbdb217f155545017be57663630f293da54b8e2b7f56ea33922d0e6921f8b | same |
| results/asap7/pktbuf_full/base/6_1_fill.odb | 124821728 | 4f3dbdb217f155545017be57663630f293da54b8e2b7f56ea33922d0e6921f8b | same |
| results/asap7/pktbuf_full/base/6_final.def | 84926814 | 6e176598b5e9e4c69504ec9bee74b15f65c82f43e01cbd9e48b6e5678e881ed5 | same |
| results/asap7/pktbuf_full/base/6_final.gds | 87740686 | 0482f6c77c09334bbc0369f7b42b8b3987878ddf882fc6cab57b1e0e789d745f | same |
| results/asap7/pktbuf_full/base/6_final.odb | 124821728 | 7617daac1c7167619cf841478451178ca02173a74a92106fff7617ad0969be89 | same |
| results/asap7/pktbuf_full/base/6_final.sdc | 83534 | c169d2ace002924f474406b4241c42f3099fa642c81acb93060b13ea22d1d0a3 | same |
| results/asap7/pktbuf_full/base/6_final.spef | 104709580 | 93ca237d198a063a03e27486d90b2d6381e676c6f0802280f6fa5e79f888b452 | same |
| results/asap7/pktbuf_full/base/6_final.v | 9414152 | 6fef17d7903bfb76b05e59143fd00c30e657215e2607a123da94c1380c0e577d | same |

### ORFS steps of pktbuf_full

| step | log | elapsed | peak MB | odb SHA-1 head |
|---|---|---|---|---|
| 1_1_yosys_canonicalize | done | 0:04.42 | 103 |  |
| 1_2_yosys | done | 2:02.53 | 591 |  |
| 1_synth | done | 0:21.00 | 819 | 46638dc8303135a012a3 |
| 2_1_floorplan | done | 2:57.10 | 1042 | 9d580f30f4abcc0d4795 |
| 2_2_floorplan_macro | done | 0:13.98 | 771 | 62b54148dccc3b29117f |
| 2_3_floorplan_tapcell | done | 0:13.81 | 731 | 09aa3e43808f1d7d7585 |
| 2_4_floorplan_pdn | done | 0:14.77 | 813 | 0df5240a5bf2e67bea68 |
| 3_1_place_gp_skip_io | done | 0:33.36 | 876 | 0351621f6be671c4bca8 |
| 3_2_place_iop | done | 0:13.44 | 778 | 633e3bedfca880d35a3c |
| 3_3_place_gp | done | 5:05.80 | 1703 | 3260687bf47e8583df41 |
| 3_4_place_resized | done | 2:27.24 | 1269 | 3260687bf47e8583df41 |
| 3_5_place_dp | done | 2:30.60 | 1297 | f377537f16aa93ebee86 |
| 4_1_cts | done | 5:03:38 | 2362 | 0e6b169e789c1faa7372 |
| 5_1_grt | done | 1:33:31 | 3118 | 39fa5fcdd46ec925257e |
| 5_2_route | done | 20:58.09 | 22660 | 21b17429713bec629720 |
| 5_3_fillcell | done | 0:12.69 | 984 | ecf334841c9c12dfdb15 |
| 6_1_fill | done | 0:10.68 | 861 | ecf334841c9c12dfdb15 |
| 6_1_merge | done | 0:07.47 | 718 |  |
| 6_report | done | 4:44.25 | 3718 |  |

### ORFS results of pktbuf_full

| file | bytes | sha256 | note |
|---|---|---|---|
| 1_2_yosys.sdc | 7465 | 9685d33c93f091f811c09b05417cefd98403c4b24819fb00a92691f17cd1f094 |  |
| 1_2_yosys.v | 10359491 | 3bfd6e98fac6d75068a96458af7e87c849a12f6f99572d4c22f6953a98010fe3 |  |
| 1_synth.odb | 31325004 | 72a92fe49f306b6a02317a775490b145509cac3e55dfafabb086725efbb79782 |  |
| 1_synth.sdc | 50297 | 6dc5582e7a8822bcdb0df08f399263467bd586e19436c6378c2f07d3f540ec6e |  |
| 2_1_floorplan.odb | 34761980 | 0664d092a08f0d7ecdaa7f08d60b78af821cb8f87365fe9e544ce5bc31513b50 |  |
| 2_1_floorplan.sdc | 50297 | 6dc5582e7a8822bcdb0df08f399263467bd586e19436c6378c2f07d3f540ec6e |  |
| 2_2_floorplan_macro.odb | 34761980 | 892397615575c09b10b49fac6715fb66d53e3ec016078e953b96d2be626dcfa1 |  |
| 2_3_floorplan_tapcell.odb | 35901252 | 0cec9f81d63cea195798d43bc2ff75b5584f64e607c54e043c2f30b76da2e5b7 |  |
| 2_4_floorplan_pdn.odb | 38069319 | 96b412613ebafb85b8f26f5345d3f0c91e33df54ee8c9caabf6d4f2ea6d74482 |  |
| 2_floorplan.odb | 38069319 | 96b412613ebafb85b8f26f5345d3f0c91e33df54ee8c9caabf6d4f2ea6d74482 |  |
| 2_floorplan.sdc | 50297 | 6dc5582e7a8822bcdb0df08f399263467bd586e19436c6378c2f07d3f540ec6e |  |
| 3_1_place_gp_skip_io.odb | 38069319 | 5292087a79aeeead32e64ea3a58e7e77b5c0785821b9b720450d7327013836ff |  |
| 3_2_place_iop.odb | 38077643 | c54a0794a3b428e0cdd47beb198eedd5b9f294391cc6054c63823b4920e5f8b7 |  |
| 3_3_place_gp.odb | 37915928 | 2c9ba4c996c52a5bb74c5b7d92ec479e28a62933633126d4450ba4cb7e5d920f |  |
| 3_4_place_resized.odb | 37915928 | 2c9ba4c996c52a5bb74c5b7d92ec479e28a62933633126d4450ba4cb7e5d920f |  |
| 3_5_place_dp.odb | 37915928 | 273d728e1bb6eafb78c8eb4d835d8cd34dd9444acaa779d8db29ae6ccbe091b9 |  |
| 3_place.odb | 37915928 | 273d728e1bb6eafb78c8eb4d835d8cd34dd9444acaa779d8db29ae6ccbe091b9 |  |
| 3_place.sdc | 50297 | 6dc5582e7a8822bcdb0df08f399263467bd586e19436c6378c2f07d3f540ec6e |  |
| 4_1_cts.odb | 41909341 | 77e1996ec736b9f007754be2b3b95a7a13e6b16fbf4fb64cd92bd0f1ddfb742f |  |
| 4_cts.odb | 41909341 | 77e1996ec736b9f007754be2b3b95a7a13e6b16fbf4fb64cd92bd0f1ddfb742f |  |
| 4_cts.sdc | 83534 | c169d2ace002924f474406b4241c42f3099fa642c81acb93060b13ea22d1d0a3 |  |
| 5_1_grt.odb | 74373603 | f631fd35a28b88b1722e74085e2008defadc917699a65c859436b701f0388fe7 |  |
| 5_1_grt.sdc | 83534 | c169d2ace002924f474406b4241c42f3099fa642c81acb93060b13ea22d1d0a3 |  |
| 5_2_route.odb | 109434882 | 245e07107324d4c43ce4253fdecd015e30c2f2af0a465872fdee1d8ad15723e1 |  |
| 5_3_fillcell.odb | 124821728 | 4f3dbdb217f155545017be57663630f293da54b8e2b7f56ea33922d0e6921f8b |  |
| 5_route.odb | 124821728 | 4f3dbdb217f155545017be57663630f293da54b8e2b7f56ea33922d0e6921f8b |  |
| 5_route.sdc | 83534 | c169d2ace002924f474406b4241c42f3099fa642c81acb93060b13ea22d1d0a3 |  |
| 6_1_fill.odb | 124821728 | 4f3dbdb217f155545017be57663630f293da54b8e2b7f56ea33922d0e6921f8b |  |
| 6_1_fill.sdc | 83534 | c169d2ace002924f474406b4241c42f3099fa642c81acb93060b13ea22d1d0a3 |  |
| 6_1_merged.gds | 87740686 | 0482f6c77c09334bbc0369f7b42b8b3987878ddf882fc6cab57b1e0e789d745f |  |
| 6_final.def | 84926814 | 6e176598b5e9e4c69504ec9bee74b15f65c82f43e01cbd9e48b6e5678e881ed5 |  |
| 6_final.gds | 87740686 | 0482f6c77c09334bbc0369f7b42b8b3987878ddf882fc6cab57b1e0e789d745f |  |
| 6_final.odb | 124821728 | 7617daac1c7167619cf841478451178ca02173a74a92106fff7617ad0969be89 |  |
| 6_final.sdc | 83534 | c169d2ace002924f474406b4241c42f3099fa642c81acb93060b13ea22d1d0a3 |  |
| 6_final.spef | 104709580 | 93ca237d198a063a03e27486d90b2d6381e676c6f0802280f6fa5e79f888b452 |  |
| 6_final.v | 9414152 | 6fef17d7903bfb76b05e59143fd00c30e657215e2607a123da94c1380c0e577d |  |

### ORFS target times

| target | seconds | exit |
|---|---|---|
| synth | 152 | 0 |
| floorplan | 226 | 0 |
| place | 657 | 0 |
| cts | 18221 | 0 |
| synth | 1 | 0 |
| floorplan | 0 | 0 |
| place | 1 | 0 |
| cts | 0 | 0 |
| route | 6886 | 0 |
| finish | 309 | 0 |

### Repair in 4_1_cts.log (done, 1232 lines)

#### repair_timing run 1

```
repair_timing -setup_margin 0 -hold_margin 20 -repair_tns 100 -verbose
[INFO RSZ-0100] Repair move sequence: UnbufferMove VTSwapSpeed SizeUpMove SwapPinsMove BufferMove CloneMove SplitLoadMove 
[INFO RSZ-0094] Found 1252 endpoints with setup violations.
[INFO RSZ-0099] Repairing 1252 out of 1252 (100.00%) violating endpoints...
```

Setup repair at every 500 iterations, as printed:

| iterations | row | WNS | StTNS | EnTNS | Viol Endpts | log line | note |
|---|---|---|---|---|---|---|---|
| 0 | 0* | -602.527 | -224496.4 | -349414.6 | 1252 | 421 |  |
| 500 | 500* | -249.243 | -136028.2 | -162549.6 | 1252 | 471 |  |
| 1000 | 1000* | -187.394 | -107240.6 | -118240.2 | 1252 | 521 |  |
| 1500 | 1500* | -179.376 | -97571.8 | -98892.8 | 1252 | 578 |  |
| 2000 | 2000* | -179.752 | -97294.6 | -98301.4 | 1252 | 640 | 1 of 3 different rows |
| 2000 | 2000* | -168.304 | -95131.6 | -96572.9 | 1252 | 641 | 2 of 3 different rows |
| 2000 | 2000+ | -168.304 | -95131.6 | -96572.9 | 901 | 643 | 3 of 3 different rows |
| last count | 2200+ | -166.779 | -88731.9 | -88353.6 | 901 | 690 |  |
| final | final | -153.002 | -67404.4 | -65499.4 | 705 | 691 |  |

```
[INFO RSZ-0059] Removed 2 buffers.
[INFO RSZ-0045] Inserted 68 buffers, 1 to split loads.
[INFO RSZ-0051] Resized 2293 instances: 121 up, 0 up match, 0 down, 2172 VT
[INFO RSZ-0043] Swapped pins on 148 instances.
[INFO RSZ-0049] Cloned 8 instances.
[WARNING RSZ-0062] Unable to repair all setup violations.
```

Hold repair, first and last rows:

| row | Resized | Buffers | Area | WNS | TNS | log line |
|---|---|---|---|---|---|---|
| 0 | 0 | 0 | +0.0% | -69.430 | -17366.602 | 702 |
| final | 0 | 8523 | +4.9% | 9.977 | 0.000 | 1201 |

Hold repair summary:

```
[INFO RSZ-0046] Found 3367 endpoints with hold violations.
[WARNING RSZ-0064] Unable to repair all hold checks within margin.
[INFO RSZ-0032] Inserted 8523 hold buffers.
```

```
Took 17942 seconds: repair_timing -setup_margin 0 -hold_margin 20 -repair_tns 100 -verbose
```

After the repair and detailed placement:

```
wns max -153.00
tns max -64532.28
```

### Repair in 5_1_grt.log (done, 1173 lines)

#### repair_timing run 1

```
repair_timing -setup_margin 0 -hold_margin 20 -repair_tns 100 -verbose
[INFO RSZ-0100] Repair move sequence: UnbufferMove VTSwapSpeed SizeUpMove SwapPinsMove BufferMove CloneMove SplitLoadMove 
[INFO RSZ-0094] Found 1063 endpoints with setup violations.
[INFO RSZ-0099] Repairing 1063 out of 1063 (100.00%) violating endpoints...
```

Setup repair at every 500 iterations, as printed:

| iterations | row | WNS | StTNS | EnTNS | Viol Endpts | log line | note |
|---|---|---|---|---|---|---|---|
| 0 | 0* | -245.616 | -108125.0 | -131589.2 | 1063 | 541 |  |
| 500 | 500* | -229.182 | -93566.3 | -109595.4 | 1063 | 604 |  |
| 1000 | 1000* | -229.182 | -79619.3 | -87981.4 | 1063 | 661 |  |
| 1500 | 1500* | -226.678 | -76235.8 | -82564.1 | 1063 | 738 |  |
| 2000 | 2000* | -226.678 | -74514.0 | -80596.0 | 1063 | 815 |  |
| 2500 | 2500* | -226.678 | -74202.7 | -75669.9 | 1063 | 920 | printed 2 times |
| 3000 | 3000+ | -225.514 | -72327.7 | -63610.8 | 933 | 1061 |  |
| final | final | -224.484 | -55036.1 | -51571.1 | 727 | 1062 |  |

```
[INFO RSZ-0059] Removed 5 buffers.
[INFO RSZ-0045] Inserted 174 buffers, 1 to split loads.
[INFO RSZ-0051] Resized 2229 instances: 250 up, 0 up match, 0 down, 1979 VT
[INFO RSZ-0043] Swapped pins on 355 instances.
[INFO RSZ-0049] Cloned 33 instances.
[WARNING RSZ-0062] Unable to repair all setup violations.
```

Hold repair, first and last rows:

| row | Resized | Buffers | Area | WNS | TNS | log line |
|---|---|---|---|---|---|---|
| 0 | 0 | 0 | +0.0% | 1.608 | 0.000 | 1073 |
| final | 0 | 389 | +0.3% | 8.798 | 0.000 | 1123 |

Hold repair summary:

```
[INFO RSZ-0046] Found 450 endpoints with hold violations.
[WARNING RSZ-0064] Unable to repair all hold checks within margin.
[INFO RSZ-0032] Inserted 389 hold buffers.
```

```
Took 5215 seconds: repair_timing -setup_margin 0 -hold_margin 20 -repair_tns 100 -verbose
```
