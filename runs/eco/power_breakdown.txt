Written by scripts/power_breakdown.py from sign-off's instance power tables of slc_eco
Power by group, after against before, in mW
(before: run 022, release 1.1, signoff/slc_eco/power/instances.tsv; after: run 024, release 1.2, commit 62009be)

=====================================  ============  ===========  =========  ========  ========
group                                  before cells  after cells  before mW  after mW    change
=====================================  ============  ===========  =========  ========  ========
SRAM macros                                       8            8    22.0518   15.8399   -6.2119
   SRAM: window maps 512x64                       4            4    14.4677   10.3862   -4.0814
   SRAM: pT tables 512x32                         4            4     7.5841    5.4537   -2.1305
clock tree total                               1984         1969    13.3080   10.6202   -2.6878
   clock: tree buffers                          771          831     7.9166    5.8527   -2.0639
   clock: trim buffers                          917          845     2.5025    1.8880   -0.6145
   clock: delay buffers and loads               231          219     1.8963    1.7859   -0.1104
   clock: stack buffers                          32           40     0.7907    0.9067   +0.1160
   clock: slew buffers                            6            2     0.0326    0.0169   -0.0157
   clock: gates                                  27           32     0.1693    0.1701   +0.0008
flip-flops                                     2843         2843    10.8782    9.5935   -1.2847
hold cells                                      780          809     0.6681    0.7022   +0.0340
other logic                                  146810       147365    17.6721   16.4728   -1.1993
   other: repair buffers                       4700         4560     4.9454    4.6489   -0.2966
   other: macro detour buffers                 1130         1056     1.9483    1.8799   -0.0685
   other: port buffers                          697          693     2.2892    2.1375   -0.1516
   other: hold-named cells                        0            1     0.0000    0.0000   +0.0000
   other: tie cells                            3526         3526     0.0002    0.0002   +0.0000
   other: fill, antenna and tap cells        106510       107372     0.0000    0.0000   +0.0000
   other: rest                                30247        30157     8.4890    7.8063   -0.6826
total                                        152425       152994    64.5782   53.2286  -11.3496
=====================================  ============  ===========  =========  ========  ========

Power by unit, after against before, in mW

================================  ============  ===========  =========  ========  ========  ============  ============  ============
unit                              before cells  after cells  before mW  after mW    change  flops change  gates change  other change
================================  ============  ===========  =========  ========  ========  ============  ============  ============
clock tree                                1957         1937    13.1387   10.4501   -2.6886       +0.0000       +0.0000       -2.6886
top-level (repair, port buffers)        114019       114696     9.9027    9.4327   -0.4700       +0.0000       +0.0000       -0.4700
u_align                                   2248         2265     4.3153    4.2421   -0.0733       -0.0738       +0.0002       +0.0003
u_match_b                                12741        12741     4.2394    3.9303   -0.3091       -0.0047       +0.0000       -0.3044
u_match_a                                12669        12599     4.2038    3.8831   -0.3207       +0.0019       -0.0001       -0.3225
u_win_a0                                   144          144     3.6162    2.6868   -0.9294       +0.0000       +0.0000       -0.9294
u_win_b0                                   144          144     3.6170    2.6755   -0.9414       +0.0000       +0.0000       -0.9414
u_win_a1                                   144          144     3.6159    2.6552   -0.9607       +0.0000       +0.0000       -0.9607
u_win_b1                                   144          144     3.6186    2.3687   -1.2499       +0.0000       +0.0000       -1.2499
u_ptlut                                   1587         1571     1.6783    1.4669   -0.2114       -0.1691       -0.0070       -0.0354
u_pt_a0                                    112          112     1.8985    1.4126   -0.4859       +0.0000       +0.0000       -0.4859
u_pt_b0                                    112          112     1.8977    1.4070   -0.4907       +0.0000       +0.0000       -0.4907
u_pt_a1                                    112          112     1.8918    1.3925   -0.4993       +0.0000       +0.0000       -0.4993
u_pt_b1                                    112          112     1.8962    1.2417   -0.6545       +0.0000       +0.0000       -0.6545
u_rank                                    2603         2678     1.0789    1.0955   +0.0166       +0.0201       +0.0003       -0.0037
u_window_a                                 780          788     1.1864    1.0239   -0.1625       -0.1411       -0.0028       -0.0185
u_window_b                                 780          788     1.1934    1.0067   -0.1868       -0.1728       -0.0032       -0.0109
u_csr                                     1451         1341     1.2810    0.5492   -0.7318       -0.7451       +0.0134       -0.0001
u_ahb                                      559          559     0.2979    0.2973   -0.0006       -0.0006       +0.0000       +0.0000
u_rst_sync                                   7            7     0.0106    0.0109   +0.0004       +0.0004       +0.0000       +0.0000
total                                   152425       152994    64.5782   53.2286  -11.3496       -1.2847       +0.0008      -10.0657
================================  ============  ===========  =========  ========  ========  ============  ============  ============
