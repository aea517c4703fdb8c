<!-- written by flow/stage_record.py build/hdrparse start-p1340 spef-p1340 --out runs/2026-12-24-hdrparse-1340ps-mended-rtl/stages.md -->

# Stage record of hdrparse

## start-p1340

| item | value |
|---|---|
| key | 1bc030082197fe5892a00e88d9594491618c8b42677e057a5776b0aa473d4152 |
| inputs | 29, list digest 0b36f3185fd2799d0311fdc3ac4f3017971864fe50bc56e03dd20ef83c9adb65 |
| started | 2026-12-24T17:15:04Z |
| seconds | 5436 |

### Declared outputs

| file | bytes | sha256 | on disk now |
|---|---|---|---|
| results/asap7/hdrparse_top/base/1_synth.odb | 15716723 | 1c2e0e96bc8bfce9dedf0cee2abc038747b56986be4239c8aac044a00299706f | same |
| results/asap7/hdrparse_top/base/2_1_floorplan.odb | 16728157 | c3b85547961dd0c6133b3a36c8f5af0d3790d623053252048bcae4f099f671bc | same |
| results/asap7/hdrparse_top/base/2_2_floorplan_macro.odb | 16728157 | 9d4e0af5420b140ab85aaf37384ddff755fbe1ddb3e7c737ddb6556001a99d92 | same |
| results/asap7/hdrparse_top/base/2_3_floorplan_tapcell.odb | 17448525 | 13d18066558d1dc2b67c8b33166f7e579c39b907386962a1f80015cf6a079538 | same |
| results/asap7/hdrparse_top/base/2_4_floorplan_pdn.odb | 18710989 | 8936d2722d426f900287850154fc5f7261cf44c106f9ba6d64242463890ea3dd | same |
| results/asap7/hdrparse_top/base/2_floorplan.odb | 18710989 | 8936d2722d426f900287850154fc5f7261cf44c106f9ba6d64242463890ea3dd | same |
| results/asap7/hdrparse_top/base/3_1_place_gp_skip_io.odb | 18710989 | a9a84344ce798918568eda4e9bd176f29362f6d0287b50b7e65c6e76c3841114 | same |
| results/asap7/hdrparse_top/base/3_2_place_iop.odb | 18731825 | 09fd01ce86a20049e736c289cce6c3ea3b505314e4f8a6efbe753a9629023b58 | same |
| results/asap7/hdrparse_top/base/3_3_place_gp.odb | 18744530 | 57ac4578e7234f5106bd4f4d7520fdcfe1c55daf89fd69d8efe195430e7c794d | same |
| results/asap7/hdrparse_top/base/3_4_place_resized.odb | 18744530 | 57ac4578e7234f5106bd4f4d7520fdcfe1c55daf89fd69d8efe195430e7c794d | same |
| results/asap7/hdrparse_top/base/3_5_place_dp.odb | 18744530 | 4a8b54bc7007f473db2a323df2c2d595af60fbfde1aac855ae8849cdf3333385 | same |
| results/asap7/hdrparse_top/base/3_place.odb | 18744530 | 4a8b54bc7007f473db2a323df2c2d595af60fbfde1aac855ae8849cdf3333385 | same |
| results/asap7/hdrparse_top/base/4_1_cts.odb | 20624597 | 6c725e1f622e7b8a488a0ba84959312c1a3fcd48182cf688acb6c9a4924cdb49 | same |
| results/asap7/hdrparse_top/base/4_cts.odb | 20624597 | 6c725e1f622e7b8a488a0ba84959312c1a3fcd48182cf688acb6c9a4924cdb49 | same |
| results/asap7/hdrparse_top/base/5_1_grt.odb | 37204140 | 5b53c4946a2e2e6d697b4ce5cf0283672eeb642d8d96cc3bdb5289619a8ae22a | same |
| results/asap7/hdrparse_top/base/5_2_route.odb | 54595844 | b19f80f4de572164c4efe7c2029db14653eb9c4552ac01399e89c268247c2ab2 | same |
| results/asap7/hdrparse_top/base/5_3_fillcell.odb | 61766311 | eab1e2336bd150f91dae67b7929cf1456b7d53fb71778de0a9ba2c7431fdd4fa | same |
| results/asap7/hdrparse_top/base/5_route.odb | 61766311 | eab1e2336bd150f91dae67b7929cf1456b7d53fb71778de0a9ba2c7431fdd4fa | same |
| results/asap7/hdrparse_top/base/6_1_fill.odb | 61766311 | eab1e2336bd150f91dae67b7929cf1456b7d53fb71778de0a9ba2c7431fdd4fa | same |
| results/asap7/hdrparse_top/base/6_final.def | 41682195 | 99288849b7bd11d06fcfeb45c41a0ceb5f0a093ed0753eb6a8da44e16b193767 | same |
| results/asap7/hdrparse_top/base/6_final.gds | 45757332 | 1984fcdb3dc350b6a972afd12ca8552d7655b7e27728c92d3c31f41e0273a3a6 | same |
| results/asap7/hdrparse_top/base/6_final.odb | 61766311 | 8dc1cd94325cebd34b1e4baaa1fe5f97623ff43016f1fc473ec2e96b0e15f504 | same |
| results/asap7/hdrparse_top/base/6_final.sdc | 256704 | 66219c577a3afd4d81399c7c6b2b0edf710945eefa80453d4bf63bafa905da17 | same |
| results/asap7/hdrparse_top/base/6_final.spef | 52267425 | 508173389527d09fd495301e750ecc79a9fadd1783fa27f045d8735a7ec53b2f | same |
| results/asap7/hdrparse_top/base/6_final.v | 4904338 | 7c3c5dca4ea78d12afa57cecbfb1ee95e2c99d95a7ed6e8a9f11da230869485a | same |

### ORFS steps of hdrparse_top

| step | log | elapsed | peak MB | odb SHA-1 head |
|---|---|---|---|---|
| 1_1_yosys_canonicalize | done | 0:05.46 | 102 |  |
| 1_2_yosys | done | 1:03.94 | 501 |  |
| 1_synth | done | 0:16.40 | 741 | 2f5f7fa09428c362adbf |
| 2_1_floorplan | done | 1:16.59 | 842 | 451687674f4715aeefa9 |
| 2_2_floorplan_macro | done | 0:17.53 | 714 | ae70a98dcf8938e81fe2 |
| 2_3_floorplan_tapcell | done | 0:14.90 | 696 | a2177705265618731f1e |
| 2_4_floorplan_pdn | done | 0:18.74 | 736 | 14e4643ff8b161ac5814 |
| 3_1_place_gp_skip_io | done | 0:24.72 | 756 | 2787a42575938350384d |
| 3_2_place_iop | done | 0:18.36 | 719 | 4c782f77fd1cf633987a |
| 3_3_place_gp | done | 2:38.59 | 1207 | 87b3ffe4646f13b7b7e1 |
| 3_4_place_resized | done | 1:21.84 | 985 | 87b3ffe4646f13b7b7e1 |
| 3_5_place_dp | done | 1:24.12 | 960 | bd2bad4556ae2c90b85d |
| 4_1_cts | done | 10:12.77 | 1252 | 516798e3fd6d668eb61d |
| 5_1_grt | done | 18:22.75 | 1742 | 6037d5701df873010b65 |
| 5_2_route | done | 47:58.56 | 11815 | b68e8f169bea8f7a72b6 |
| 5_3_fillcell | done | 0:13.16 | 822 | 45ca16e48c5a2a1506af |
| 6_1_fill | done | 0:12.53 | 759 | 45ca16e48c5a2a1506af |
| 6_1_merge | done | 0:05.17 | 547 |  |
| 6_report | done | 3:19.30 | 2155 |  |

### ORFS results of hdrparse_top

| file | bytes | sha256 | note |
|---|---|---|---|
| 1_2_yosys.sdc | 8494 | 6d825fe7dc1f8ef811612dbba0fc407a7e5f51b7e3a02570c32a9ca77c0d0be8 |  |
| 1_2_yosys.v | 5772137 | 318ea2c252f408b8ef5828acf51607f5cd6934e667ce84c7cb749676f2823946 |  |
| 1_synth.odb | 15716723 | 1c2e0e96bc8bfce9dedf0cee2abc038747b56986be4239c8aac044a00299706f |  |
| 1_synth.sdc | 113411 | fae5aa89d95e37285a5de9390f19d6f75e53262c4f6ca730b9278324029dcb16 |  |
| 2_1_floorplan.odb | 16728157 | c3b85547961dd0c6133b3a36c8f5af0d3790d623053252048bcae4f099f671bc |  |
| 2_1_floorplan.sdc | 113411 | 6b7411ae8cc0546e023a87d5d2fd36da2c3600d3026ecbc3be0f177c1233be7e |  |
| 2_2_floorplan_macro.odb | 16728157 | 9d4e0af5420b140ab85aaf37384ddff755fbe1ddb3e7c737ddb6556001a99d92 |  |
| 2_3_floorplan_tapcell.odb | 17448525 | 13d18066558d1dc2b67c8b33166f7e579c39b907386962a1f80015cf6a079538 |  |
| 2_4_floorplan_pdn.odb | 18710989 | 8936d2722d426f900287850154fc5f7261cf44c106f9ba6d64242463890ea3dd |  |
| 2_floorplan.odb | 18710989 | 8936d2722d426f900287850154fc5f7261cf44c106f9ba6d64242463890ea3dd |  |
| 2_floorplan.sdc | 113411 | 6b7411ae8cc0546e023a87d5d2fd36da2c3600d3026ecbc3be0f177c1233be7e |  |
| 3_1_place_gp_skip_io.odb | 18710989 | a9a84344ce798918568eda4e9bd176f29362f6d0287b50b7e65c6e76c3841114 |  |
| 3_2_place_iop.odb | 18731825 | 09fd01ce86a20049e736c289cce6c3ea3b505314e4f8a6efbe753a9629023b58 |  |
| 3_3_place_gp.odb | 18744530 | 57ac4578e7234f5106bd4f4d7520fdcfe1c55daf89fd69d8efe195430e7c794d |  |
| 3_4_place_resized.odb | 18744530 | 57ac4578e7234f5106bd4f4d7520fdcfe1c55daf89fd69d8efe195430e7c794d |  |
| 3_5_place_dp.odb | 18744530 | 4a8b54bc7007f473db2a323df2c2d595af60fbfde1aac855ae8849cdf3333385 |  |
| 3_place.odb | 18744530 | 4a8b54bc7007f473db2a323df2c2d595af60fbfde1aac855ae8849cdf3333385 |  |
| 3_place.sdc | 113411 | 6b7411ae8cc0546e023a87d5d2fd36da2c3600d3026ecbc3be0f177c1233be7e |  |
| 4_1_cts.odb | 20624597 | 6c725e1f622e7b8a488a0ba84959312c1a3fcd48182cf688acb6c9a4924cdb49 |  |
| 4_cts.odb | 20624597 | 6c725e1f622e7b8a488a0ba84959312c1a3fcd48182cf688acb6c9a4924cdb49 |  |
| 4_cts.sdc | 256704 | f9df34bec45fe98627df8b702baebe8b38de34ae1c16009b1a8f6e5706b44cd7 |  |
| 5_1_grt.odb | 37204140 | 5b53c4946a2e2e6d697b4ce5cf0283672eeb642d8d96cc3bdb5289619a8ae22a |  |
| 5_1_grt.sdc | 256704 | 66219c577a3afd4d81399c7c6b2b0edf710945eefa80453d4bf63bafa905da17 |  |
| 5_2_route.odb | 54595844 | b19f80f4de572164c4efe7c2029db14653eb9c4552ac01399e89c268247c2ab2 |  |
| 5_3_fillcell.odb | 61766311 | eab1e2336bd150f91dae67b7929cf1456b7d53fb71778de0a9ba2c7431fdd4fa |  |
| 5_route.odb | 61766311 | eab1e2336bd150f91dae67b7929cf1456b7d53fb71778de0a9ba2c7431fdd4fa |  |
| 5_route.sdc | 256704 | 66219c577a3afd4d81399c7c6b2b0edf710945eefa80453d4bf63bafa905da17 |  |
| 6_1_fill.odb | 61766311 | eab1e2336bd150f91dae67b7929cf1456b7d53fb71778de0a9ba2c7431fdd4fa |  |
| 6_1_fill.sdc | 256704 | 66219c577a3afd4d81399c7c6b2b0edf710945eefa80453d4bf63bafa905da17 |  |
| 6_1_merged.gds | 45757332 | 1984fcdb3dc350b6a972afd12ca8552d7655b7e27728c92d3c31f41e0273a3a6 |  |
| 6_final.def | 41682195 | 99288849b7bd11d06fcfeb45c41a0ceb5f0a093ed0753eb6a8da44e16b193767 |  |
| 6_final.gds | 45757332 | 1984fcdb3dc350b6a972afd12ca8552d7655b7e27728c92d3c31f41e0273a3a6 |  |
| 6_final.odb | 61766311 | 8dc1cd94325cebd34b1e4baaa1fe5f97623ff43016f1fc473ec2e96b0e15f504 |  |
| 6_final.sdc | 256704 | 66219c577a3afd4d81399c7c6b2b0edf710945eefa80453d4bf63bafa905da17 |  |
| 6_final.spef | 52267425 | 508173389527d09fd495301e750ecc79a9fadd1783fa27f045d8735a7ec53b2f |  |
| 6_final.v | 4904338 | 7c3c5dca4ea78d12afa57cecbfb1ee95e2c99d95a7ed6e8a9f11da230869485a |  |

### ORFS target times

| target | seconds | exit |
|---|---|---|
| synth | 90 | 0 |
| floorplan | 133 | 0 |
| place | 375 | 0 |
| cts | 615 | 0 |
| route | 4000 | 0 |
| finish | 224 | 0 |

### Repair in 4_1_cts.log (done, 1722 lines)

#### repair_timing run 1

```
repair_timing -setup_margin 0 -hold_margin 20 -repair_tns 100 -verbose
[INFO RSZ-0100] Repair move sequence: UnbufferMove VTSwapSpeed SizeUpMove SwapPinsMove BufferMove CloneMove SplitLoadMove 
[INFO RSZ-0094] Found 396 endpoints with setup violations.
[INFO RSZ-0099] Repairing 396 out of 396 (100.00%) violating endpoints...
```

Setup repair at every 500 iterations, as printed:

| iterations | row | WNS | StTNS | EnTNS | Viol Endpts | log line | note |
|---|---|---|---|---|---|---|---|
| 0 | 0* | -526.082 | -119180.5 | -71903.6 | 396 | 563 |  |
| 500 | 500* | -234.028 | -48349.1 | -52929.1 | 396 | 613 |  |
| 1000 | 1000* | -118.181 | -17112.4 | -32220.4 | 396 | 663 |  |
| 1500 | 1500* | -98.404 | -11426.5 | -26434.7 | 396 | 760 |  |
| 2000 | 2000* | -98.422 | -7821.6 | -18679.2 | 396 | 910 |  |
| 2500 | 2500* | -98.404 | -7465.1 | -14327.4 | 396 | 1034 | printed 2 times |
| 3000 | 3000* | -98.404 | -6871.5 | -9258.3 | 396 | 1211 | 1 of 2 different rows |
| 3000 | 3000* | -98.404 | -6864.4 | -9171.6 | 396 | 1212 | 2 of 2 different rows |
| last count | 3200+ | -98.404 | -6487.1 | -8816.2 | 170 | 1398 |  |
| final | final | -97.767 | -2322.8 | -5199.6 | 117 | 1399 |  |

```
[INFO RSZ-0059] Removed 4 buffers.
[INFO RSZ-0045] Inserted 95 buffers, 2 to split loads.
[INFO RSZ-0051] Resized 1468 instances: 122 up, 0 up match, 0 down, 1346 VT
[INFO RSZ-0043] Swapped pins on 167 instances.
[INFO RSZ-0049] Cloned 8 instances.
[WARNING RSZ-0062] Unable to repair all setup violations.
```

Hold repair, first and last rows:

| row | Resized | Buffers | Area | WNS | TNS | log line |
|---|---|---|---|---|---|---|
| 0 | 0 | 0 | +0.0% | -56.486 | -10689.560 | 1410 |
| final | 0 | 283 | +3.5% | -4.286 | -12.054 | 1691 |

Hold repair summary:

```
[INFO RSZ-0046] Found 2311 endpoints with hold violations.
[WARNING RSZ-0064] Unable to repair all hold checks within margin.
[INFO RSZ-0032] Inserted 283 hold buffers.
```

```
Took 484 seconds: repair_timing -setup_margin 0 -hold_margin 20 -repair_tns 100 -verbose
```

After the repair and detailed placement:

```
wns max -89.18
tns max -4379.80
```

### Repair in 5_1_grt.log (done, 1139 lines)

#### repair_timing run 1

```
repair_timing -setup_margin 0 -hold_margin 20 -repair_tns 100 -verbose
[INFO RSZ-0100] Repair move sequence: UnbufferMove VTSwapSpeed SizeUpMove SwapPinsMove BufferMove CloneMove SplitLoadMove 
[INFO RSZ-0094] Found 354 endpoints with setup violations.
[INFO RSZ-0099] Repairing 354 out of 354 (100.00%) violating endpoints...
```

Setup repair at every 500 iterations, as printed:

| iterations | row | WNS | StTNS | EnTNS | Viol Endpts | log line | note |
|---|---|---|---|---|---|---|---|
| 0 | 0* | -211.135 | -15466.9 | -31120.7 | 354 | 411 |  |
| 500 | 500* | -199.767 | -13210.9 | -28422.5 | 354 | 530 |  |
| 1000 | 1000* | -199.767 | -13150.4 | -28469.9 | 354 | 613 |  |
| 1500 | 1500* | -199.739 | -12420.1 | -27523.4 | 354 | 694 | printed 2 times |
| 2000 | 2000* | -199.739 | -11607.8 | -26675.8 | 354 | 772 | 1 of 2 different rows |
| 2000 | 2000* | -199.739 | -11558.4 | -26349.4 | 354 | 773 | 2 of 2 different rows |
| 2500 | 2500+ | -199.739 | -11316.4 | -26428.7 | 333 | 962 |  |
| last count | 2600+ | -199.739 | -11167.9 | -25177.7 | 333 | 1047 |  |
| final | final | -199.132 | -9437.9 | -24593.2 | 331 | 1048 |  |

```
[INFO RSZ-0059] Removed 5 buffers.
[INFO RSZ-0040] Inserted 45 buffers.
[INFO RSZ-0051] Resized 386 instances: 66 up, 0 up match, 0 down, 320 VT
[INFO RSZ-0043] Swapped pins on 178 instances.
[INFO RSZ-0049] Cloned 7 instances.
[WARNING RSZ-0062] Unable to repair all setup violations.
```

Hold repair, first and last rows:

| row | Resized | Buffers | Area | WNS | TNS | log line |
|---|---|---|---|---|---|---|
| 0 | 0 | 0 | +0.0% | -4.889 | -16.782 | 1059 |
| final | 0 | 173 | +0.3% | -4.889 | -13.419 | 1090 |

Hold repair summary:

```
[INFO RSZ-0046] Found 293 endpoints with hold violations.
[WARNING RSZ-0064] Unable to repair all hold checks within margin.
[INFO RSZ-0032] Inserted 173 hold buffers.
```

```
Took 585 seconds: repair_timing -setup_margin 0 -hold_margin 20 -repair_tns 100 -verbose
```

## spef-p1340

| item | value |
|---|---|
| key | 6b02659ef32a6d0d6b7c9c8fbf1830b5f83b796e857aeb731d58e13ff21a7b98 |
| inputs | 3, list digest 2bfc802361511ab001056edca2ee8692710d822f6b4e74b8f664554b505f024f |
| started | 2026-12-24T18:52:00Z |
| seconds | 17 |

### Declared outputs

| file | bytes | sha256 | on disk now |
|---|---|---|---|
| FF.spef | 52267425 | 125720754076c235caa023effe89bd2427eb9f373d4c23eff50b015c60d7308c | same |
| SS.spef | 52267425 | de5358267404b9cd342f4c5492faf8cc025b75fd3fe2bce49a6c48e9343f8e4b | same |
| TT.spef | 52267425 | 88946a5f7a5fc883f0de983825b3740094fd96a83243ad374dfe7e91a03348b2 | same |
