<!-- written by flow/stage_record.py build/hdrparse start-p1340 spef-p1340 --out runs/2026-12-24-hdrparse-start-1340ps/stages.md -->

# Stage record of hdrparse

## start-p1340

| item | value |
|---|---|
| key | bf0e0c3b390891a77732d7a92cd921f1b6b3b4878e0be18e7a54cd59563a497b |
| inputs | 29, list digest 0ad246be880e3b40772060e7d151fe8962e612649af091a592cf45aa233abf80 |
| started | 2026-12-24T04:49:42Z |
| seconds | 5703 |

### Declared outputs

| file | bytes | sha256 | on disk now |
|---|---|---|---|
| results/asap7/hdrparse_top/base/1_synth.odb | 15692489 | ce27cf11337a2d8b40d0b5ed9f5164ab9cae785b453c44fd9e47ed08e461db09 | same |
| results/asap7/hdrparse_top/base/2_1_floorplan.odb | 16703193 | 13a4996f36ce94e0006b31547c01277aaa8ba41af1a8795e568878c53c72548f | same |
| results/asap7/hdrparse_top/base/2_2_floorplan_macro.odb | 16703193 | 0d3612844b2dd4f0f7720f1fbe35a53d09fee2834fe0902b4e7287b20ab63076 | same |
| results/asap7/hdrparse_top/base/2_3_floorplan_tapcell.odb | 17423561 | b02c3e760bc992dcd12fe4154a8ad256ec788a1b6c9f2e0462f406c9faf028ee | same |
| results/asap7/hdrparse_top/base/2_4_floorplan_pdn.odb | 18676809 | adacb137723a3ac5a4f066706f19cdb1de8ce680b34517e668f52b4d4c85253e | same |
| results/asap7/hdrparse_top/base/2_floorplan.odb | 18676809 | adacb137723a3ac5a4f066706f19cdb1de8ce680b34517e668f52b4d4c85253e | same |
| results/asap7/hdrparse_top/base/3_1_place_gp_skip_io.odb | 18676809 | f84626633603d59491f8ba0fba13b5c60311419af3ddd2408c4bc5f2394860f2 | same |
| results/asap7/hdrparse_top/base/3_2_place_iop.odb | 18706817 | 633243da878591e677bae833e89f8e3ea47d4abbdd01694487d9ffb7341c80d0 | same |
| results/asap7/hdrparse_top/base/3_3_place_gp.odb | 18693752 | 24c67dbbf9b80b4e6165bcd29f56d727fd7b098eee40bae6a401f02ea42569f6 | same |
| results/asap7/hdrparse_top/base/3_4_place_resized.odb | 18693752 | 24c67dbbf9b80b4e6165bcd29f56d727fd7b098eee40bae6a401f02ea42569f6 | same |
| results/asap7/hdrparse_top/base/3_5_place_dp.odb | 18693752 | 59c571ac0758a0674a548aa65bc11e7a4a8471bdf1d44fa77dc629d114d7cbcb | same |
| results/asap7/hdrparse_top/base/3_place.odb | 18693752 | 59c571ac0758a0674a548aa65bc11e7a4a8471bdf1d44fa77dc629d114d7cbcb | same |
| results/asap7/hdrparse_top/base/4_1_cts.odb | 20891855 | 6a312ca7ada834dac4856ab335b634eb6898cb234a447a94ed5386b0407d5c61 | same |
| results/asap7/hdrparse_top/base/4_cts.odb | 20891855 | 6a312ca7ada834dac4856ab335b634eb6898cb234a447a94ed5386b0407d5c61 | same |
| results/asap7/hdrparse_top/base/5_1_grt.odb | 37996005 | f04ef6d4341c1226350372e4726b9243ac0332dc11c40ecb85d59112bae6b7d3 | same |
| results/asap7/hdrparse_top/base/5_2_route.odb | 55685433 | fa78d9b17f64578ec4733e6b97629ac3dbc4557c527250a24f298a553d9a432a | same |
| results/asap7/hdrparse_top/base/5_3_fillcell.odb | 62605783 | 96c91da808659578a5f8709ff8b290d96f983904fde5b281322a95a487d8a187 | same |
| results/asap7/hdrparse_top/base/5_route.odb | 62605783 | 96c91da808659578a5f8709ff8b290d96f983904fde5b281322a95a487d8a187 | same |
| results/asap7/hdrparse_top/base/6_1_fill.odb | 62605783 | 96c91da808659578a5f8709ff8b290d96f983904fde5b281322a95a487d8a187 | same |
| results/asap7/hdrparse_top/base/6_final.def | 42273464 | 3277394f6a1282f72c0e35bea14e00d4a4b364cae8ea0778399f1fc7cd09573d | same |
| results/asap7/hdrparse_top/base/6_final.gds | 46600336 | b29cef43b26a849218ea051bc8a6dbbbc4a5768e76b6374c339934171c34b335 | same |
| results/asap7/hdrparse_top/base/6_final.odb | 62605783 | 6db139b5d20e7fec4da38645a3ca38b17c1bdf25c2ce328e9d10b5d0d3c0e593 | same |
| results/asap7/hdrparse_top/base/6_final.sdc | 257379 | 021f407f28e4ca75b963320dea46ffe0693d3a9aef8c30feab35c7f58035ad34 | same |
| results/asap7/hdrparse_top/base/6_final.spef | 53231206 | 9fc105d32eb78115ce7def92d3ebcf1277b72840b24c020fd01fdc58b42b1ae1 | same |
| results/asap7/hdrparse_top/base/6_final.v | 4999656 | 50e03993cfb655dd5777de05beeaac38db5ac0c11b237508c5393016b7e3cdfc | same |

### ORFS steps of hdrparse_top

| step | log | elapsed | peak MB | odb SHA-1 head |
|---|---|---|---|---|
| 1_1_yosys_canonicalize | done | 0:03.48 | 102 |  |
| 1_2_yosys | done | 0:47.75 | 506 |  |
| 1_synth | done | 0:11.56 | 741 | ecc571e59e2a90a486e0 |
| 2_1_floorplan | done | 1:00.50 | 841 | 6059961a9204542a6be7 |
| 2_2_floorplan_macro | done | 0:10.75 | 713 | a67b8ce5d70ab2124f4c |
| 2_3_floorplan_tapcell | done | 0:11.30 | 695 | fad69475abce2daa9488 |
| 2_4_floorplan_pdn | done | 0:11.21 | 735 | 06c86292258140e836d3 |
| 3_1_place_gp_skip_io | done | 0:19.72 | 755 | fd61f6b96342173267f6 |
| 3_2_place_iop | done | 0:11.02 | 718 | c92c2cf3d4e5cd56638d |
| 3_3_place_gp | done | 3:19.06 | 1156 | 0ccf49430dab28e350bc |
| 3_4_place_resized | done | 1:17.35 | 901 | 0ccf49430dab28e350bc |
| 3_5_place_dp | done | 1:11.64 | 1041 | a8df270770f8d679fde8 |
| 4_1_cts | done | 13:12.45 | 1326 | d73eb4c7fef6a045c1d7 |
| 5_1_grt | done | 22:51.22 | 1765 | 2e6802a49c405575106c |
| 5_2_route | done | 1:08:00 | 11584 | 76696807c270d2c2102d |
| 5_3_fillcell | done | 0:17.30 | 824 | bdfbe9375bbfad4f033e |
| 6_1_fill | done | 0:13.65 | 760 | bdfbe9375bbfad4f033e |
| 6_1_merge | done | 0:07.62 | 550 |  |
| 6_report | done | 3:18.33 | 2134 |  |

### ORFS results of hdrparse_top

| file | bytes | sha256 | note |
|---|---|---|---|
| 1_2_yosys.sdc | 8417 | 5aa53d3dd73b2d0e15dc534c3813d24d4f5ff14cef06d33e242c1dedba0704ac |  |
| 1_2_yosys.v | 5891790 | 371089cb94a1bb1eae8f638f169dfb255434d7f0df4204b374e48374a5a1118e |  |
| 1_synth.odb | 15692489 | ce27cf11337a2d8b40d0b5ed9f5164ab9cae785b453c44fd9e47ed08e461db09 |  |
| 1_synth.sdc | 113166 | 3c3f31a8729aa14b1ceca8b56cc7d6ef9cb66976121d39c391af6ce05d9fa432 |  |
| 2_1_floorplan.odb | 16703193 | 13a4996f36ce94e0006b31547c01277aaa8ba41af1a8795e568878c53c72548f |  |
| 2_1_floorplan.sdc | 113166 | 9f9dfb768345da5ea64e6c315d0bbf4d6e9880124c8631fc2f808d3a2516e73a |  |
| 2_2_floorplan_macro.odb | 16703193 | 0d3612844b2dd4f0f7720f1fbe35a53d09fee2834fe0902b4e7287b20ab63076 |  |
| 2_3_floorplan_tapcell.odb | 17423561 | b02c3e760bc992dcd12fe4154a8ad256ec788a1b6c9f2e0462f406c9faf028ee |  |
| 2_4_floorplan_pdn.odb | 18676809 | adacb137723a3ac5a4f066706f19cdb1de8ce680b34517e668f52b4d4c85253e |  |
| 2_floorplan.odb | 18676809 | adacb137723a3ac5a4f066706f19cdb1de8ce680b34517e668f52b4d4c85253e |  |
| 2_floorplan.sdc | 113166 | 9f9dfb768345da5ea64e6c315d0bbf4d6e9880124c8631fc2f808d3a2516e73a |  |
| 3_1_place_gp_skip_io.odb | 18676809 | f84626633603d59491f8ba0fba13b5c60311419af3ddd2408c4bc5f2394860f2 |  |
| 3_2_place_iop.odb | 18706817 | 633243da878591e677bae833e89f8e3ea47d4abbdd01694487d9ffb7341c80d0 |  |
| 3_3_place_gp.odb | 18693752 | 24c67dbbf9b80b4e6165bcd29f56d727fd7b098eee40bae6a401f02ea42569f6 |  |
| 3_4_place_resized.odb | 18693752 | 24c67dbbf9b80b4e6165bcd29f56d727fd7b098eee40bae6a401f02ea42569f6 |  |
| 3_5_place_dp.odb | 18693752 | 59c571ac0758a0674a548aa65bc11e7a4a8471bdf1d44fa77dc629d114d7cbcb |  |
| 3_place.odb | 18693752 | 59c571ac0758a0674a548aa65bc11e7a4a8471bdf1d44fa77dc629d114d7cbcb |  |
| 3_place.sdc | 113166 | 9f9dfb768345da5ea64e6c315d0bbf4d6e9880124c8631fc2f808d3a2516e73a |  |
| 4_1_cts.odb | 20891855 | 6a312ca7ada834dac4856ab335b634eb6898cb234a447a94ed5386b0407d5c61 |  |
| 4_cts.odb | 20891855 | 6a312ca7ada834dac4856ab335b634eb6898cb234a447a94ed5386b0407d5c61 |  |
| 4_cts.sdc | 257379 | 021f407f28e4ca75b963320dea46ffe0693d3a9aef8c30feab35c7f58035ad34 |  |
| 5_1_grt.odb | 37996005 | f04ef6d4341c1226350372e4726b9243ac0332dc11c40ecb85d59112bae6b7d3 |  |
| 5_1_grt.sdc | 257379 | 021f407f28e4ca75b963320dea46ffe0693d3a9aef8c30feab35c7f58035ad34 |  |
| 5_2_route.odb | 55685433 | fa78d9b17f64578ec4733e6b97629ac3dbc4557c527250a24f298a553d9a432a |  |
| 5_3_fillcell.odb | 62605783 | 96c91da808659578a5f8709ff8b290d96f983904fde5b281322a95a487d8a187 |  |
| 5_route.odb | 62605783 | 96c91da808659578a5f8709ff8b290d96f983904fde5b281322a95a487d8a187 |  |
| 5_route.sdc | 257379 | 021f407f28e4ca75b963320dea46ffe0693d3a9aef8c30feab35c7f58035ad34 |  |
| 6_1_fill.odb | 62605783 | 96c91da808659578a5f8709ff8b290d96f983904fde5b281322a95a487d8a187 |  |
| 6_1_fill.sdc | 257379 | 021f407f28e4ca75b963320dea46ffe0693d3a9aef8c30feab35c7f58035ad34 |  |
| 6_1_merged.gds | 46600336 | b29cef43b26a849218ea051bc8a6dbbbc4a5768e76b6374c339934171c34b335 |  |
| 6_final.def | 42273464 | 3277394f6a1282f72c0e35bea14e00d4a4b364cae8ea0778399f1fc7cd09573d |  |
| 6_final.gds | 46600336 | b29cef43b26a849218ea051bc8a6dbbbc4a5768e76b6374c339934171c34b335 |  |
| 6_final.odb | 62605783 | 6db139b5d20e7fec4da38645a3ca38b17c1bdf25c2ce328e9d10b5d0d3c0e593 |  |
| 6_final.sdc | 257379 | 021f407f28e4ca75b963320dea46ffe0693d3a9aef8c30feab35c7f58035ad34 |  |
| 6_final.spef | 53231206 | 9fc105d32eb78115ce7def92d3ebcf1277b72840b24c020fd01fdc58b42b1ae1 |  |
| 6_final.v | 4999656 | 50e03993cfb655dd5777de05beeaac38db5ac0c11b237508c5393016b7e3cdfc |  |

### ORFS target times

| target | seconds | exit |
|---|---|---|
| synth | 66 | 0 |
| floorplan | 100 | 0 |
| place | 385 | 0 |
| cts | 795 | 0 |
| synth | 1 | 0 |
| floorplan | 0 | 0 |
| place | 1 | 0 |
| cts | 0 | 0 |
| route | 5474 | 0 |
| finish | 227 | 0 |

### Repair in 4_1_cts.log (done, 1566 lines)

#### repair_timing run 1

```
repair_timing -setup_margin 0 -hold_margin 20 -repair_tns 100 -verbose
[INFO RSZ-0100] Repair move sequence: UnbufferMove VTSwapSpeed SizeUpMove SwapPinsMove BufferMove CloneMove SplitLoadMove 
[INFO RSZ-0094] Found 383 endpoints with setup violations.
[INFO RSZ-0099] Repairing 383 out of 383 (100.00%) violating endpoints...
```

Setup repair at every 500 iterations, as printed:

| iterations | row | WNS | StTNS | EnTNS | Viol Endpts | log line | note |
|---|---|---|---|---|---|---|---|
| 0 | 0* | -525.677 | -98614.4 | -57540.3 | 383 | 563 |  |
| 500 | 500* | -179.042 | -40933.6 | -41469.5 | 383 | 613 |  |
| 1000 | 1000* | -91.515 | -12908.5 | -24910.3 | 383 | 663 |  |
| 1500 | 1500* | -82.718 | -8617.7 | -16638.3 | 383 | 818 |  |
| last count | 1944+ | -82.718 | -6908.4 | -1583.6 | 33 | 1174 |  |
| final | final | -82.499 | -6617.2 | -1563.9 | 33 | 1175 |  |

```
[INFO RSZ-0059] Removed 6 buffers.
[INFO RSZ-0040] Inserted 92 buffers.
[INFO RSZ-0051] Resized 1219 instances: 119 up, 0 up match, 0 down, 1100 VT
[INFO RSZ-0043] Swapped pins on 170 instances.
[INFO RSZ-0049] Cloned 10 instances.
[WARNING RSZ-0062] Unable to repair all setup violations.
```

Hold repair, first and last rows:

| row | Resized | Buffers | Area | WNS | TNS | log line |
|---|---|---|---|---|---|---|
| 0 | 0 | 0 | +0.0% | -68.214 | -19017.139 | 1186 |
| final | 0 | 4498 | +4.3% | 13.927 | 0.000 | 1535 |

Hold repair summary:

```
[INFO RSZ-0046] Found 2646 endpoints with hold violations.
[WARNING RSZ-0064] Unable to repair all hold checks within margin.
[INFO RSZ-0032] Inserted 4498 hold buffers.
```

```
Took 663 seconds: repair_timing -setup_margin 0 -hold_margin 20 -repair_tns 100 -verbose
```

After the repair and detailed placement:

```
wns max -82.50
tns max -1389.56
```

### Repair in 5_1_grt.log (done, 1339 lines)

#### repair_timing run 1

```
repair_timing -setup_margin 0 -hold_margin 20 -repair_tns 100 -verbose
[INFO RSZ-0100] Repair move sequence: UnbufferMove VTSwapSpeed SizeUpMove SwapPinsMove BufferMove CloneMove SplitLoadMove 
[INFO RSZ-0094] Found 352 endpoints with setup violations.
[INFO RSZ-0099] Repairing 352 out of 352 (100.00%) violating endpoints...
```

Setup repair at every 500 iterations, as printed:

| iterations | row | WNS | StTNS | EnTNS | Viol Endpts | log line | note |
|---|---|---|---|---|---|---|---|
| 0 | 0* | -185.442 | -23106.2 | -27718.4 | 352 | 424 |  |
| 500 | 500* | -178.610 | -19285.4 | -26367.5 | 352 | 519 |  |
| 1000 | 1000* | -178.610 | -18340.6 | -23094.7 | 352 | 619 |  |
| 1500 | 1500* | -178.608 | -15859.2 | -14319.1 | 352 | 736 |  |
| 2000 | 2000* | -178.608 | -14905.4 | -13487.7 | 352 | 882 | 1 of 2 different rows |
| 2000 | 2000* | -178.608 | -14960.9 | -13209.0 | 352 | 883 | 2 of 2 different rows |
| 2500 | 2500+ | -178.608 | -14649.4 | -12766.1 | 183 | 1198 |  |
| final | final | -178.082 | -13313.2 | -12383.7 | 182 | 1199 |  |

```
[INFO RSZ-0059] Removed 7 buffers.
[INFO RSZ-0040] Inserted 89 buffers.
[INFO RSZ-0051] Resized 755 instances: 204 up, 0 up match, 0 down, 551 VT
[INFO RSZ-0043] Swapped pins on 268 instances.
[INFO RSZ-0049] Cloned 20 instances.
[WARNING RSZ-0062] Unable to repair all setup violations.
```

Hold repair, first and last rows:

| row | Resized | Buffers | Area | WNS | TNS | log line |
|---|---|---|---|---|---|---|
| 0 | 0 | 0 | +0.0% | -8.687 | -60.380 | 1210 |
| final | 0 | 297 | +0.6% | 19.082 | 0.000 | 1289 |

Hold repair summary:

```
[INFO RSZ-0046] Found 768 endpoints with hold violations.
[WARNING RSZ-0064] Unable to repair all hold checks within margin.
[INFO RSZ-0032] Inserted 297 hold buffers.
```

```
Took 680 seconds: repair_timing -setup_margin 0 -hold_margin 20 -repair_tns 100 -verbose
```

## spef-p1340

| item | value |
|---|---|
| key | 76b38a7ae099ea89fc3e6b736ab0b4c76dc9cb198726e494a60785cb0689bbc5 |
| inputs | 3, list digest 2d371894535fdbdc45a4d202cfd8c20bf5562d51d404cc5fbccbea3dcbc1ab1c |
| started | 2026-12-24T06:25:01Z |
| seconds | 15 |

### Declared outputs

| file | bytes | sha256 | on disk now |
|---|---|---|---|
| FF.spef | 53231206 | 560d71a79b3b08f0e682ae9fe9e9e6b4d627b0b8749987110ad6be297b159e3a | same |
| SS.spef | 53231206 | 0a5b65438bec89a439d4f0d90c2e157a2b5785ab0cb3c5e1d70dc75a0fe1b0ae | same |
| TT.spef | 53231206 | aa4dfed85a556f573524a824131fe2ec454eb6307d2eb745f1d8506255777a40 | same |
