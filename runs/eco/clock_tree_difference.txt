Clock tree in ns, ECO minus base: build/checks/eco/clock_tree.txt against build/checks/clock_tree.txt

corner  domain     sinks     min base    eco  change     max base    eco  change    skew base    eco  change
slow    core_clk    2714        1.904  1.915  +0.011        2.408  2.424  +0.016        0.504  0.509  +0.005
slow    hclk         137        0.576  0.579  +0.003        0.592  0.592  +0.000        0.016  0.013  -0.003
fast    core_clk    2714        0.838  0.842  +0.004        1.065  1.071  +0.006        0.227  0.229  +0.002
fast    hclk         137        0.236  0.238  +0.002        0.248  0.248  +0.000        0.012  0.010  -0.002

clock_tree_difference: pass
