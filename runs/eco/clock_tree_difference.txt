Clock tree in ns, ECO minus base: build/checks/eco/clock_tree.txt against build/checks/clock_tree.txt

corner  domain     sinks     min base    eco  change     max base    eco  change    skew base    eco  change
slow    core_clk    2714        1.912  1.930  +0.018        2.409  2.426  +0.017        0.497  0.496  -0.001
slow    hclk         137        0.577  0.577  +0.000        0.592  0.592  +0.000        0.015  0.015  +0.000
fast    core_clk    2714        0.839  0.850  +0.011        1.066  1.071  +0.005        0.227  0.222  -0.005
fast    hclk         137        0.237  0.237  +0.000        0.248  0.248  +0.000        0.011  0.011  +0.000

clock_tree_difference: pass
