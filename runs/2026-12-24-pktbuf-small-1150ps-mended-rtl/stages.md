<!-- written by flow/stage_record.py build/pktbuf_small --out runs/2026-12-24-pktbuf-small-1150ps-mended-rtl/stages.md -->

# Stage record of pktbuf_small

## start-p1150

| item | value |
|---|---|
| key | 1a923513cf5cb95e43b7239427ec5b441fad8adae71c51cefd273e50446af3b2 |
| inputs | 29, list digest 9b38421b27c4c8c9eb1fdb2ec534623ea090bbe0277cedd44f2a7680a2419a62 |
| started | 2026-12-24T17:15:04Z |
| seconds | 1797 |

### Declared outputs

| file | bytes | sha256 | on disk now |
|---|---|---|---|
| results/asap7/pktbuf_small/base/1_synth.odb | 4998080 | 704ed812e7678ad87d542c3e97d4c819479ab88dfd89a28a4b60f2285a261ef6 | same |
| results/asap7/pktbuf_small/base/2_1_floorplan.odb | 5330729 | b55a0fd3af7a4fba43757c713952933f543c375fa52dffeba502995757975f11 | same |
| results/asap7/pktbuf_small/base/2_2_floorplan_macro.odb | 5330729 | 6db3aa39c4e6890f95edab3be5a943f93425aa43c31e7e4b8f16f1c52a4a5d0f | same |
| results/asap7/pktbuf_small/base/2_3_floorplan_tapcell.odb | 5566460 | 7859efd2dba55d8902072875fe9fd507395a3019a401209854e6fcbf89612a6e | same |
| results/asap7/pktbuf_small/base/2_4_floorplan_pdn.odb | 5938388 | 2a8c33521585237f42ccbc5ca26b5c839e04c362f072cd402eb1cb5aee9c8f8a | same |
| results/asap7/pktbuf_small/base/2_floorplan.odb | 5938388 | 2a8c33521585237f42ccbc5ca26b5c839e04c362f072cd402eb1cb5aee9c8f8a | same |
| results/asap7/pktbuf_small/base/3_1_place_gp_skip_io.odb | 5938388 | 8fc927879d356c5d700e7ce8d12bdfabef0e1012723905d6901f67141240e7a4 | same |
| results/asap7/pktbuf_small/base/3_2_place_iop.odb | 5946712 | f8ede701b39d1956702f415c235def4c3fa8fcbdef0c78c80e187534fc7fdd21 | same |
| results/asap7/pktbuf_small/base/3_3_place_gp.odb | 6055468 | 75eab757cd9195fa6e10461a63c3c492b26e5347e66db1b53aa02778c6315aaf | same |
| results/asap7/pktbuf_small/base/3_4_place_resized.odb | 6055468 | 75eab757cd9195fa6e10461a63c3c492b26e5347e66db1b53aa02778c6315aaf | same |
| results/asap7/pktbuf_small/base/3_5_place_dp.odb | 6055468 | 910e1d3df2c6dccbde4b433e233d036c6db864a6c541450e9f5fac27b667b3d4 | same |
| results/asap7/pktbuf_small/base/3_place.odb | 6055468 | 910e1d3df2c6dccbde4b433e233d036c6db864a6c541450e9f5fac27b667b3d4 | same |
| results/asap7/pktbuf_small/base/4_1_cts.odb | 6441290 | 868359bbc8899b2cf08c3a3f07d75106e2694aa029eca22f21226870f8985fc3 | same |
| results/asap7/pktbuf_small/base/4_cts.odb | 6441290 | 868359bbc8899b2cf08c3a3f07d75106e2694aa029eca22f21226870f8985fc3 | same |
| results/asap7/pktbuf_small/base/5_1_grt.odb | 10968601 | 9788f9473d02c101ea9f1b48e135c91ae5c02d6198f41cc41f94446f457070c8 | same |
| results/asap7/pktbuf_small/base/5_2_route.odb | 15044975 | a5a5c184c4ed2c93a8226fba41d2ca1693730279887cdcd2a815858b72673606 | same |
| results/asap7/pktbuf_small/base/5_3_fillcell.odb | 16848112 | 7a0f28081d22be6aa2f7e777df170ad6cc380941f5bab0bc00825f83e13d425e | same |
| results/asap7/pktbuf_small/base/5_route.odb | 16848112 | 7a0f28081d22be6aa2f7e777df170ad6cc380941f5bab0bc00825f83e13d425e | same |
| results/asap7/pktbuf_small/base/6_1_fill.odb | 16848112 | 7a0f28081d22be6aa2f7e777df170ad6cc380941f5bab0bc00825f83e13d425e | same |
| results/asap7/pktbuf_small/base/6_final.def | 9824282 | aa2e2923ebdddc886610739dea61845ea2d671a0d43ad3feecb62b7a2e14ba85 | same |
| results/asap7/pktbuf_small/base/6_final.gds | 11524620 | fc29906f2ae540e6977b269cb6051e8db3fe0f3e39d0ab90d58713dac79d3307 | same |
| results/asap7/pktbuf_small/base/6_final.odb | 16848112 | 0560069600263151fc148c52089f0fc003b1bc8f9c73161c9c68918c2495d32e | same |
| results/asap7/pktbuf_small/base/6_final.sdc | 82559 | d12a1a04efce7c8a3c708bca30036233545618b3e6638bcb2f66e4a18efb22ff | same |
| results/asap7/pktbuf_small/base/6_final.spef | 11173722 | 907054b8cd3d295c46d108f12c15ea160f63825df2884152d92cce9ce1d9ed60 | same |
| results/asap7/pktbuf_small/base/6_final.v | 1085679 | 28383c41dd43acba1403454c40c5d4f14119035be8b579db735c6e28a1b9f777 | same |

### ORFS steps of pktbuf_small

| step | log | elapsed | peak MB | odb SHA-1 head |
|---|---|---|---|---|
| 1_1_yosys_canonicalize | done | 0:04.34 | 102 |  |
| 1_2_yosys | done | 0:26.95 | 412 |  |
| 1_synth | done | 0:15.37 | 682 | 43e655809837f68a5fd9 |
| 2_1_floorplan | done | 0:47.97 | 727 | c050027358f5691d1623 |
| 2_2_floorplan_macro | done | 0:12.86 | 677 | 31549ecb70681a3a6d76 |
| 2_3_floorplan_tapcell | done | 0:13.59 | 672 | 9c7b8b4f5aa1a46ea87f |
| 2_4_floorplan_pdn | done | 0:16.07 | 684 | 6f38282216bf6c31f2f2 |
| 3_1_place_gp_skip_io | done | 0:17.17 | 688 | 279cea0b9a889be7e687 |
| 3_2_place_iop | done | 0:17.34 | 678 | adaa27a26a317b0b37f0 |
| 3_3_place_gp | done | 0:52.36 | 883 | 1be01042aca2a980e168 |
| 3_4_place_resized | done | 0:29.61 | 731 | 1be01042aca2a980e168 |
| 3_5_place_dp | done | 0:28.40 | 746 | 55ab718ef5725d1cffe1 |
| 4_1_cts | done | 3:40.36 | 847 | a72cabec6b2f4470965a |
| 5_1_grt | done | 5:11.56 | 1027 | f3bb1c9188b8c32e2ace |
| 5_2_route | done | 14:06.16 | 3868 | 6c8d766dbea4315353a0 |
| 5_3_fillcell | done | 0:16.74 | 705 | 35d42ffd54839acdc8c5 |
| 6_1_fill | done | 0:16.87 | 688 | 35d42ffd54839acdc8c5 |
| 6_1_merge | done | 0:04.37 | 424 |  |
| 6_report | done | 1:06.59 | 1077 |  |

### ORFS results of pktbuf_small

| file | bytes | sha256 | note |
|---|---|---|---|
| 1_2_yosys.sdc | 7465 | 9685d33c93f091f811c09b05417cefd98403c4b24819fb00a92691f17cd1f094 |  |
| 1_2_yosys.v | 1236363 | 1f41a6fc637867452aac8f183e7903efb80897ce5d01f15936842f22707fcc22 |  |
| 1_synth.odb | 4998080 | 704ed812e7678ad87d542c3e97d4c819479ab88dfd89a28a4b60f2285a261ef6 |  |
| 1_synth.sdc | 50160 | 644f949d8dbfd5291de56a2c85eeddcdd13a16fbd03c3bb2c67daf1e99296374 |  |
| 2_1_floorplan.odb | 5330729 | b55a0fd3af7a4fba43757c713952933f543c375fa52dffeba502995757975f11 |  |
| 2_1_floorplan.sdc | 50160 | 644f949d8dbfd5291de56a2c85eeddcdd13a16fbd03c3bb2c67daf1e99296374 |  |
| 2_2_floorplan_macro.odb | 5330729 | 6db3aa39c4e6890f95edab3be5a943f93425aa43c31e7e4b8f16f1c52a4a5d0f |  |
| 2_3_floorplan_tapcell.odb | 5566460 | 7859efd2dba55d8902072875fe9fd507395a3019a401209854e6fcbf89612a6e |  |
| 2_4_floorplan_pdn.odb | 5938388 | 2a8c33521585237f42ccbc5ca26b5c839e04c362f072cd402eb1cb5aee9c8f8a |  |
| 2_floorplan.odb | 5938388 | 2a8c33521585237f42ccbc5ca26b5c839e04c362f072cd402eb1cb5aee9c8f8a |  |
| 2_floorplan.sdc | 50160 | 644f949d8dbfd5291de56a2c85eeddcdd13a16fbd03c3bb2c67daf1e99296374 |  |
| 3_1_place_gp_skip_io.odb | 5938388 | 8fc927879d356c5d700e7ce8d12bdfabef0e1012723905d6901f67141240e7a4 |  |
| 3_2_place_iop.odb | 5946712 | f8ede701b39d1956702f415c235def4c3fa8fcbdef0c78c80e187534fc7fdd21 |  |
| 3_3_place_gp.odb | 6055468 | 75eab757cd9195fa6e10461a63c3c492b26e5347e66db1b53aa02778c6315aaf |  |
| 3_4_place_resized.odb | 6055468 | 75eab757cd9195fa6e10461a63c3c492b26e5347e66db1b53aa02778c6315aaf |  |
| 3_5_place_dp.odb | 6055468 | 910e1d3df2c6dccbde4b433e233d036c6db864a6c541450e9f5fac27b667b3d4 |  |
| 3_place.odb | 6055468 | 910e1d3df2c6dccbde4b433e233d036c6db864a6c541450e9f5fac27b667b3d4 |  |
| 3_place.sdc | 50160 | 644f949d8dbfd5291de56a2c85eeddcdd13a16fbd03c3bb2c67daf1e99296374 |  |
| 4_1_cts.odb | 6441290 | 868359bbc8899b2cf08c3a3f07d75106e2694aa029eca22f21226870f8985fc3 |  |
| 4_cts.odb | 6441290 | 868359bbc8899b2cf08c3a3f07d75106e2694aa029eca22f21226870f8985fc3 |  |
| 4_cts.sdc | 82559 | d12a1a04efce7c8a3c708bca30036233545618b3e6638bcb2f66e4a18efb22ff |  |
| 5_1_grt.odb | 10968601 | 9788f9473d02c101ea9f1b48e135c91ae5c02d6198f41cc41f94446f457070c8 |  |
| 5_1_grt.sdc | 82559 | d12a1a04efce7c8a3c708bca30036233545618b3e6638bcb2f66e4a18efb22ff |  |
| 5_2_route.odb | 15044975 | a5a5c184c4ed2c93a8226fba41d2ca1693730279887cdcd2a815858b72673606 |  |
| 5_3_fillcell.odb | 16848112 | 7a0f28081d22be6aa2f7e777df170ad6cc380941f5bab0bc00825f83e13d425e |  |
| 5_route.odb | 16848112 | 7a0f28081d22be6aa2f7e777df170ad6cc380941f5bab0bc00825f83e13d425e |  |
| 5_route.sdc | 82559 | d12a1a04efce7c8a3c708bca30036233545618b3e6638bcb2f66e4a18efb22ff |  |
| 6_1_fill.odb | 16848112 | 7a0f28081d22be6aa2f7e777df170ad6cc380941f5bab0bc00825f83e13d425e |  |
| 6_1_fill.sdc | 82559 | d12a1a04efce7c8a3c708bca30036233545618b3e6638bcb2f66e4a18efb22ff |  |
| 6_1_merged.gds | 11524620 | fc29906f2ae540e6977b269cb6051e8db3fe0f3e39d0ab90d58713dac79d3307 |  |
| 6_final.def | 9824282 | aa2e2923ebdddc886610739dea61845ea2d671a0d43ad3feecb62b7a2e14ba85 |  |
| 6_final.gds | 11524620 | fc29906f2ae540e6977b269cb6051e8db3fe0f3e39d0ab90d58713dac79d3307 |  |
| 6_final.odb | 16848112 | 0560069600263151fc148c52089f0fc003b1bc8f9c73161c9c68918c2495d32e |  |
| 6_final.sdc | 82559 | d12a1a04efce7c8a3c708bca30036233545618b3e6638bcb2f66e4a18efb22ff |  |
| 6_final.spef | 11173722 | 907054b8cd3d295c46d108f12c15ea160f63825df2884152d92cce9ce1d9ed60 |  |
| 6_final.v | 1085679 | 28383c41dd43acba1403454c40c5d4f14119035be8b579db735c6e28a1b9f777 |  |

### ORFS target times

| target | seconds | exit |
|---|---|---|
| synth | 51 | 0 |
| floorplan | 96 | 0 |
| place | 152 | 0 |
| cts | 223 | 0 |
| route | 1180 | 0 |
| finish | 95 | 0 |

### Repair in 4_1_cts.log (done, 548 lines)

#### repair_timing run 1

```
repair_timing -setup_margin 0 -hold_margin 20 -repair_tns 100 -verbose
[INFO RSZ-0100] Repair move sequence: UnbufferMove VTSwapSpeed SizeUpMove SwapPinsMove BufferMove CloneMove SplitLoadMove 
[INFO RSZ-0094] Found 25 endpoints with setup violations.
[INFO RSZ-0099] Repairing 25 out of 25 (100.00%) violating endpoints...
```

Setup repair at every 500 iterations, as printed:

| iterations | row | WNS | StTNS | EnTNS | Viol Endpts | log line | note |
|---|---|---|---|---|---|---|---|
| 0 | 0* | -189.487 | -17490.6 | -1717.0 | 25 | 370 |  |
| last count | 392+ | -100.027 | -15562.5 | -629.3 | 13 | 448 |  |
| final | final | -100.116 | -15303.8 | -574.5 | 12 | 449 |  |

```
[INFO RSZ-0045] Inserted 49 buffers, 3 to split loads.
[INFO RSZ-0051] Resized 244 instances: 26 up, 0 up match, 0 down, 218 VT
[INFO RSZ-0043] Swapped pins on 118 instances.
[INFO RSZ-0049] Cloned 3 instances.
[WARNING RSZ-0062] Unable to repair all setup violations.
```

Hold repair, first and last rows:

| row | Resized | Buffers | Area | WNS | TNS | log line |
|---|---|---|---|---|---|---|
| 0 | 0 | 0 | +0.0% | -36.605 | -1309.790 | 459 |
| final | 0 | 727 | +3.2% | 13.330 | 0.000 | 517 |

Hold repair summary:

```
[INFO RSZ-0046] Found 442 endpoints with hold violations.
[WARNING RSZ-0064] Unable to repair all hold checks within margin.
[INFO RSZ-0032] Inserted 727 hold buffers.
```

```
Took 174 seconds: repair_timing -setup_margin 0 -hold_margin 20 -repair_tns 100 -verbose
```

After the repair and detailed placement:

```
wns max -97.70
tns max -542.26
```

### Repair in 5_1_grt.log (done, 498 lines)

#### repair_timing run 1

```
repair_timing -setup_margin 0 -hold_margin 20 -repair_tns 100 -verbose
[INFO RSZ-0100] Repair move sequence: UnbufferMove VTSwapSpeed SizeUpMove SwapPinsMove BufferMove CloneMove SplitLoadMove 
[INFO RSZ-0094] Found 37 endpoints with setup violations.
[INFO RSZ-0099] Repairing 37 out of 37 (100.00%) violating endpoints...
```

Setup repair at every 500 iterations, as printed:

| iterations | row | WNS | StTNS | EnTNS | Viol Endpts | log line | note |
|---|---|---|---|---|---|---|---|
| 0 | 0* | -169.134 | -16999.2 | -1778.9 | 37 | 337 |  |
| last count | 376+ | -164.276 | -16663.4 | -1409.4 | 23 | 435 |  |
| final | final | -164.327 | -16484.5 | -1329.2 | 19 | 436 |  |

```
[INFO RSZ-0059] Removed 3 buffers.
[INFO RSZ-0040] Inserted 34 buffers.
[INFO RSZ-0051] Resized 185 instances: 12 up, 0 up match, 0 down, 173 VT
[INFO RSZ-0043] Swapped pins on 101 instances.
[WARNING RSZ-0062] Unable to repair all setup violations.
```

Hold repair, first and last rows:

| row | Resized | Buffers | Area | WNS | TNS | log line |
|---|---|---|---|---|---|---|
| 0 | 0 | 0 | +0.0% | 2.967 | 0.000 | 446 |
| final | 0 | 29 | +0.1% | 14.505 | 0.000 | 450 |

Hold repair summary:

```
[INFO RSZ-0046] Found 32 endpoints with hold violations.
[WARNING RSZ-0064] Unable to repair all hold checks within margin.
[INFO RSZ-0032] Inserted 29 hold buffers.
```

```
Took 163 seconds: repair_timing -setup_margin 0 -hold_margin 20 -repair_tns 100 -verbose
```

## spef-p1150

| item | value |
|---|---|
| key | 68b9ec814ae92c222e77c7f056d45639ccbd569a9e1878e30d5ece1a9da3d64f |
| inputs | 3, list digest 5daa86d6996aaad287dab4114782dcba027d5c1c2ced40902afb57b5ade1ce87 |
| started | 2026-12-24T17:45:02Z |
| seconds | 4 |

### Declared outputs

| file | bytes | sha256 | on disk now |
|---|---|---|---|
| FF.spef | 11173722 | 1d55091653fe914b7017c52bb0167226356a3dae203e6364b26a40d2bff01672 | same |
| SS.spef | 11173722 | fac492d29282607cf71d7a5fd03841075e6991833f0ae519f542e1d97c7a05e9 | same |
| TT.spef | 11173722 | 46756211190ed07da8474024aa36e2fe03ab2787b5f1002820ca697768271b5d | same |
