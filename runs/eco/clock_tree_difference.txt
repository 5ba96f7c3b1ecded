Clock tree in ns, ECO minus base: build/checks/eco/clock_tree.txt against build/checks/clock_tree.txt

corner  domain     sinks     min base    eco  change     max base    eco  change    skew base    eco  change
slow    core_clk    2714        2.054  2.060  +0.006        2.486  2.505  +0.019        0.432  0.446  +0.014
slow    hclk         137        0.532  0.532  +0.000        0.599  0.599  +0.000        0.066  0.066  +0.000
fast    core_clk    2714        0.873  0.875  +0.002        1.113  1.122  +0.009        0.240  0.247  +0.007
fast    hclk         137        0.218  0.218  +0.000        0.248  0.248  +0.000        0.030  0.030  +0.000

clock_tree_difference: pass
