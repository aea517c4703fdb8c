<!-- written by flow/stage_record.py build/hdrparse start-p1400 spef-p1400 judge-start-p1400 --out runs/2026-12-24-hdrparse-start-1400ps/stages.md -->

# Stage record of hdrparse

## start-p1400

| item | value |
|---|---|
| key | 4b4fd49a801a0031461d7320a833edfc79aa92e6b6e9c70cb9f195ac788cfead |
| inputs | 29, list digest 0ad246be880e3b40772060e7d151fe8962e612649af091a592cf45aa233abf80 |
| started | 2026-12-24T02:43:48Z |
| seconds | 7125 |

### Declared outputs

| file | bytes | sha256 | on disk now |
|---|---|---|---|
| results/asap7/hdrparse_top/base/1_synth.odb | 15692489 | ce27cf11337a2d8b40d0b5ed9f5164ab9cae785b453c44fd9e47ed08e461db09 | same |
| results/asap7/hdrparse_top/base/2_1_floorplan.odb | 16703193 | a672ab91b50a337551173efb57f779c5889f35a042e8201332702b32c12fabc1 | same |
| results/asap7/hdrparse_top/base/2_2_floorplan_macro.odb | 16703193 | da34fd60b776b28825bd8c42f28a2a3c463d9879c2efda3acfeb1f6f800be567 | same |
| results/asap7/hdrparse_top/base/2_3_floorplan_tapcell.odb | 17423561 | 6336497d0c2915189177c1f06a33c4b648f8226dc23d154fe24b2be3a944896f | same |
| results/asap7/hdrparse_top/base/2_4_floorplan_pdn.odb | 18676809 | 60b8082de09bbe15b64145b39831a41f7d0ef654910e010f41a6c714ba079c85 | same |
| results/asap7/hdrparse_top/base/2_floorplan.odb | 18676809 | 60b8082de09bbe15b64145b39831a41f7d0ef654910e010f41a6c714ba079c85 | same |
| results/asap7/hdrparse_top/base/3_1_place_gp_skip_io.odb | 18676809 | 2452152485586f432e3c3c5ca298ea5946063b62a6fa2ce98666333c58eefd52 | same |
| results/asap7/hdrparse_top/base/3_2_place_iop.odb | 18706817 | c00ba87b0b6a5c3283cd3405599555252a2dd31164f2992d45ae6efa24d96411 | same |
| results/asap7/hdrparse_top/base/3_3_place_gp.odb | 18654152 | 522b4df1c19a648948ddd6bbc37e711548415148ee0c98f747e508c73d6a4119 | same |
| results/asap7/hdrparse_top/base/3_4_place_resized.odb | 18654152 | 522b4df1c19a648948ddd6bbc37e711548415148ee0c98f747e508c73d6a4119 | same |
| results/asap7/hdrparse_top/base/3_5_place_dp.odb | 18654152 | a862c18cce40db613a3ef0ee5da297ac92dee3c1ac80ca25d78da9826b87464f | same |
| results/asap7/hdrparse_top/base/3_place.odb | 18654152 | a862c18cce40db613a3ef0ee5da297ac92dee3c1ac80ca25d78da9826b87464f | same |
| results/asap7/hdrparse_top/base/4_1_cts.odb | 20810110 | ad9411afa6b16bef75b8afc711fce2ad9143aadbcdbe2b89f581b42d639725b9 | same |
| results/asap7/hdrparse_top/base/4_cts.odb | 20810110 | ad9411afa6b16bef75b8afc711fce2ad9143aadbcdbe2b89f581b42d639725b9 | same |
| results/asap7/hdrparse_top/base/5_1_grt.odb | 37369240 | 436d01e0916b628a6dc6595495f8f0dabea07481150e2797595ffe6c8816a538 | same |
| results/asap7/hdrparse_top/base/5_2_route.odb | 54818831 | d297b803a391ebbd08aa3b6bf3ddb4ba5f4453b5477941c37daf10e7d4652dc4 | same |
| results/asap7/hdrparse_top/base/5_3_fillcell.odb | 61893600 | d7651a647e0dd2c012ab20934838a85d26e28449e32badad8a48b63975fef5c9 | same |
| results/asap7/hdrparse_top/base/5_route.odb | 61893600 | d7651a647e0dd2c012ab20934838a85d26e28449e32badad8a48b63975fef5c9 | same |
| results/asap7/hdrparse_top/base/6_1_fill.odb | 61893600 | d7651a647e0dd2c012ab20934838a85d26e28449e32badad8a48b63975fef5c9 | same |
| results/asap7/hdrparse_top/base/6_final.def | 41749659 | 97f5f8dc603cece4c36f036e64c0c9f20dcf44ce1a5bf883f4344e03fbd8a2c5 | same |
| results/asap7/hdrparse_top/base/6_final.gds | 45909708 | e42ea72e8693bac2e9828a6504cd718282fcf619866e876b17bc56e5983b1240 | same |
| results/asap7/hdrparse_top/base/6_final.odb | 61893600 | bdcc0794ae75c01ece3a94182fc312e8dade911f07d6dae87f7df4a51589428d | same |
| results/asap7/hdrparse_top/base/6_final.sdc | 256587 | d495d331e70c89ad1950c484303b9efe1c94201670d0a82f5a322db0ced3aa0d | same |
| results/asap7/hdrparse_top/base/6_final.spef | 52397517 | 7cf04e86f820e0f7d9c391b211f200953239cefef0baa9b2fa52d46c6834e992 | same |
| results/asap7/hdrparse_top/base/6_final.v | 4934320 | c98a748b5a851d99bd53759fda65014feda8b7c590daafd71e7c4c3c07c376f3 | same |

### ORFS steps of hdrparse_top

| step | log | elapsed | peak MB | odb SHA-1 head |
|---|---|---|---|---|
| 1_1_yosys_canonicalize | done | 0:03.28 | 103 |  |
| 1_2_yosys | done | 0:53.92 | 510 |  |
| 1_synth | done | 0:15.91 | 741 | ecc571e59e2a90a486e0 |
| 2_1_floorplan | done | 1:19.63 | 841 | dfc4cd9177c13b149fcf |
| 2_2_floorplan_macro | done | 0:10.94 | 713 | 04244cde680452890a4b |
| 2_3_floorplan_tapcell | done | 0:10.89 | 695 | 8b77cbabb819a15bb20b |
| 2_4_floorplan_pdn | done | 0:11.49 | 735 | 113d028f94101aaa584e |
| 3_1_place_gp_skip_io | done | 0:18.68 | 755 | 49cd17f82e26ab1c575d |
| 3_2_place_iop | done | 0:10.62 | 718 | 0181487662231baa942c |
| 3_3_place_gp | done | 2:10.31 | 1203 | 3495e64973b60f389378 |
| 3_4_place_resized | done | 1:11.01 | 984 | 3495e64973b60f389378 |
| 3_5_place_dp | done | 1:05.63 | 957 | 1162490437bb3637f9fc |
| 4_1_cts | done | 9:42.13 | 1315 | 4e89c4fdc684caeea9fe |
| 5_1_grt | done | 17:44.88 | 1825 | 2465db4b02ac9e20db9b |
| 5_2_route | done | 1:18:47 | 11245 | 6c3b8d5196ce3d7a4063 |
| 5_3_fillcell | done | 0:18.63 | 823 | aee890ccb3fa4dffc665 |
| 6_1_fill | done | 0:14.55 | 759 | aee890ccb3fa4dffc665 |
| 6_1_merge | done | 0:05.53 | 547 |  |
| 6_report | done | 3:20.14 | 2135 |  |

### ORFS results of hdrparse_top

| file | bytes | sha256 | note |
|---|---|---|---|
| 1_2_yosys.sdc | 8417 | 5aa53d3dd73b2d0e15dc534c3813d24d4f5ff14cef06d33e242c1dedba0704ac |  |
| 1_2_yosys.v | 5891790 | 371089cb94a1bb1eae8f638f169dfb255434d7f0df4204b374e48374a5a1118e |  |
| 1_synth.odb | 15692489 | ce27cf11337a2d8b40d0b5ed9f5164ab9cae785b453c44fd9e47ed08e461db09 |  |
| 1_synth.sdc | 113166 | afce7a9683c12c195421a07dc5aef0b8a89631e6e55c3ae217cb95e91f75cd32 |  |
| 2_1_floorplan.odb | 16703193 | a672ab91b50a337551173efb57f779c5889f35a042e8201332702b32c12fabc1 |  |
| 2_1_floorplan.sdc | 113166 | 0f66d4215aaeecc1c3bd3cd5ab420c7277f565d5c9a35148286ba6be1951f452 |  |
| 2_2_floorplan_macro.odb | 16703193 | da34fd60b776b28825bd8c42f28a2a3c463d9879c2efda3acfeb1f6f800be567 |  |
| 2_3_floorplan_tapcell.odb | 17423561 | 6336497d0c2915189177c1f06a33c4b648f8226dc23d154fe24b2be3a944896f |  |
| 2_4_floorplan_pdn.odb | 18676809 | 60b8082de09bbe15b64145b39831a41f7d0ef654910e010f41a6c714ba079c85 |  |
| 2_floorplan.odb | 18676809 | 60b8082de09bbe15b64145b39831a41f7d0ef654910e010f41a6c714ba079c85 |  |
| 2_floorplan.sdc | 113166 | 0f66d4215aaeecc1c3bd3cd5ab420c7277f565d5c9a35148286ba6be1951f452 |  |
| 3_1_place_gp_skip_io.odb | 18676809 | 2452152485586f432e3c3c5ca298ea5946063b62a6fa2ce98666333c58eefd52 |  |
| 3_2_place_iop.odb | 18706817 | c00ba87b0b6a5c3283cd3405599555252a2dd31164f2992d45ae6efa24d96411 |  |
| 3_3_place_gp.odb | 18654152 | 522b4df1c19a648948ddd6bbc37e711548415148ee0c98f747e508c73d6a4119 |  |
| 3_4_place_resized.odb | 18654152 | 522b4df1c19a648948ddd6bbc37e711548415148ee0c98f747e508c73d6a4119 |  |
| 3_5_place_dp.odb | 18654152 | a862c18cce40db613a3ef0ee5da297ac92dee3c1ac80ca25d78da9826b87464f |  |
| 3_place.odb | 18654152 | a862c18cce40db613a3ef0ee5da297ac92dee3c1ac80ca25d78da9826b87464f |  |
| 3_place.sdc | 113166 | 0f66d4215aaeecc1c3bd3cd5ab420c7277f565d5c9a35148286ba6be1951f452 |  |
| 4_1_cts.odb | 20810110 | ad9411afa6b16bef75b8afc711fce2ad9143aadbcdbe2b89f581b42d639725b9 |  |
| 4_cts.odb | 20810110 | ad9411afa6b16bef75b8afc711fce2ad9143aadbcdbe2b89f581b42d639725b9 |  |
| 4_cts.sdc | 256587 | ffa7223475cea37f0d851befcf8827e1d60a5d58790113829c375b581f49f54b |  |
| 5_1_grt.odb | 37369240 | 436d01e0916b628a6dc6595495f8f0dabea07481150e2797595ffe6c8816a538 |  |
| 5_1_grt.sdc | 256587 | d495d331e70c89ad1950c484303b9efe1c94201670d0a82f5a322db0ced3aa0d |  |
| 5_2_route.odb | 54818831 | d297b803a391ebbd08aa3b6bf3ddb4ba5f4453b5477941c37daf10e7d4652dc4 |  |
| 5_3_fillcell.odb | 61893600 | d7651a647e0dd2c012ab20934838a85d26e28449e32badad8a48b63975fef5c9 |  |
| 5_route.odb | 61893600 | d7651a647e0dd2c012ab20934838a85d26e28449e32badad8a48b63975fef5c9 |  |
| 5_route.sdc | 256587 | d495d331e70c89ad1950c484303b9efe1c94201670d0a82f5a322db0ced3aa0d |  |
| 6_1_fill.odb | 61893600 | d7651a647e0dd2c012ab20934838a85d26e28449e32badad8a48b63975fef5c9 |  |
| 6_1_fill.sdc | 256587 | d495d331e70c89ad1950c484303b9efe1c94201670d0a82f5a322db0ced3aa0d |  |
| 6_1_merged.gds | 45909708 | e42ea72e8693bac2e9828a6504cd718282fcf619866e876b17bc56e5983b1240 |  |
| 6_final.def | 41749659 | 97f5f8dc603cece4c36f036e64c0c9f20dcf44ce1a5bf883f4344e03fbd8a2c5 |  |
| 6_final.gds | 45909708 | e42ea72e8693bac2e9828a6504cd718282fcf619866e876b17bc56e5983b1240 |  |
| 6_final.odb | 61893600 | bdcc0794ae75c01ece3a94182fc312e8dade911f07d6dae87f7df4a51589428d |  |
| 6_final.sdc | 256587 | d495d331e70c89ad1950c484303b9efe1c94201670d0a82f5a322db0ced3aa0d |  |
| 6_final.spef | 52397517 | 7cf04e86f820e0f7d9c391b211f200953239cefef0baa9b2fa52d46c6834e992 |  |
| 6_final.v | 4934320 | c98a748b5a851d99bd53759fda65014feda8b7c590daafd71e7c4c3c07c376f3 |  |

### ORFS target times

| target | seconds | exit |
|---|---|---|
| synth | 76 | 0 |
| floorplan | 119 | 0 |
| place | 303 | 0 |
| cts | 584 | 0 |
| route | 5816 | 0 |
| finish | 227 | 0 |

### Repair in 4_1_cts.log (done, 1474 lines)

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
| 0 | 0* | -472.992 | -60351.2 | -37068.4 | 354 | 563 |  |
| 500 | 500* | -102.939 | -10681.5 | -19881.6 | 354 | 613 |  |
| 1000 | 1000* | -26.586 | -953.4 | -3227.3 | 354 | 664 |  |
| last count | 1481+ | -26.586 | -317.7 | -84.1 | 12 | 1078 |  |
| final | final | -26.547 | -305.6 | -38.7 | 5 | 1079 |  |

```
[INFO RSZ-0059] Removed 2 buffers.
[INFO RSZ-0040] Inserted 71 buffers.
[INFO RSZ-0051] Resized 940 instances: 75 up, 0 up match, 0 down, 865 VT
[INFO RSZ-0043] Swapped pins on 163 instances.
[INFO RSZ-0049] Cloned 7 instances.
[WARNING RSZ-0062] Unable to repair all setup violations.
```

Hold repair, first and last rows:

| row | Resized | Buffers | Area | WNS | TNS | log line |
|---|---|---|---|---|---|---|
| 0 | 0 | 0 | +0.0% | -62.084 | -16785.096 | 1090 |
| final | 0 | 4392 | +4.2% | 14.057 | 0.000 | 1443 |

Hold repair summary:

```
[INFO RSZ-0046] Found 2640 endpoints with hold violations.
[WARNING RSZ-0064] Unable to repair all hold checks within margin.
[INFO RSZ-0032] Inserted 4392 hold buffers.
```

```
Took 470 seconds: repair_timing -setup_margin 0 -hold_margin 20 -repair_tns 100 -verbose
```

After the repair and detailed placement:

```
wns max -26.55
tns max -26.55
```

### Repair in 5_1_grt.log (done, 1075 lines)

#### repair_timing run 1

```
repair_timing -setup_margin 0 -hold_margin 20 -repair_tns 100 -verbose
[INFO RSZ-0100] Repair move sequence: UnbufferMove VTSwapSpeed SizeUpMove SwapPinsMove BufferMove CloneMove SplitLoadMove 
[INFO RSZ-0094] Found 350 endpoints with setup violations.
[INFO RSZ-0099] Repairing 350 out of 350 (100.00%) violating endpoints...
```

Setup repair at every 500 iterations, as printed:

| iterations | row | WNS | StTNS | EnTNS | Viol Endpts | log line | note |
|---|---|---|---|---|---|---|---|
| 0 | 0* | -117.852 | -11557.4 | -26495.8 | 350 | 426 |  |
| 500 | 500* | -96.508 | -8033.9 | -16764.4 | 350 | 541 |  |
| 1000 | 1000* | -96.455 | -3522.3 | -5133.4 | 350 | 672 |  |
| last count | 1410+ | -96.455 | -2768.2 | -3151.5 | 78 | 995 |  |
| final | final | -95.782 | -2551.0 | -2939.0 | 75 | 996 |  |

```
[INFO RSZ-0059] Removed 15 buffers.
[INFO RSZ-0040] Inserted 60 buffers.
[INFO RSZ-0051] Resized 587 instances: 92 up, 0 up match, 0 down, 495 VT
[INFO RSZ-0043] Swapped pins on 188 instances.
[INFO RSZ-0049] Cloned 11 instances.
[WARNING RSZ-0062] Unable to repair all setup violations.
```

Hold repair, first and last rows:

| row | Resized | Buffers | Area | WNS | TNS | log line |
|---|---|---|---|---|---|---|
| 0 | 0 | 0 | +0.0% | 4.364 | 0.000 | 1007 |
| final | 0 | 47 | +0.1% | 12.854 | 0.000 | 1026 |

Hold repair summary:

```
[INFO RSZ-0046] Found 170 endpoints with hold violations.
[WARNING RSZ-0064] Unable to repair all hold checks within margin.
[INFO RSZ-0032] Inserted 47 hold buffers.
```

```
Took 328 seconds: repair_timing -setup_margin 0 -hold_margin 20 -repair_tns 100 -verbose
```

## spef-p1400

| item | value |
|---|---|
| key | c1b5bde17e8a9f485ece712d9e792990aee7ef2f4cc7281be8afb112ae8e802f |
| inputs | 3, list digest 1ec0bbea5793ca19cc15473bcf92b1266010d6490ba156d6921431ae9866d281 |
| started | 2026-12-24T04:42:47Z |
| seconds | 14 |

### Declared outputs

| file | bytes | sha256 | on disk now |
|---|---|---|---|
| FF.spef | 52397517 | 53c71b401128e1bf514f9bafd27e2abe1f2952f1293d301dacb35ca6e3e54c6f | same |
| SS.spef | 52397517 | 6a5c04a0f9092ceb047babcde9b2a2ab76654d8110482de8bdb3965c6c6e67b6 | same |
| TT.spef | 52397517 | 3550234a8b8b5344541ae7a6ba43448833df49d318cd50853a248e7b4b3c0066 | same |

## judge-start-p1400

| item | value |
|---|---|
| key | b59c4ca88982f77eade0c996518de52d0f4503910de7382d1cfcf6bd2a1e4fc2 |
| inputs | 21, list digest 9dd683d195cc9ecc5086b4171276044f1849f2f9e2a6f5d73c1f135889895ce1 |
| started | 2026-12-24T04:43:02Z |
| seconds | 398 |

### Declared outputs

| file | bytes | sha256 | on disk now |
|---|---|---|---|
| signoff/report.json | 38216 | 06e5eb54f3e5823ede9ac73bab7f521a66d5ec1ac1d4e1685ad3e0fe44ddf661 | same |
| sta/table.json | 3304 | 8406240ccb27df9d8d3c7cbf243e86a5573cd181050c5cb6dc7a65408d42be68 | same |
