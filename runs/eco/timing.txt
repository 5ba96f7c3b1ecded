Stage 6_final, corners slow typ fast
worst slack max 0.007
worst slack min 0.060
tns max 0.000
Corner slow
Group                                   Slack
---------------------------------------------
asynchronous                            3.559
path delay                              3.144
core_clk                                0.007
hclk                                   10.091

Group                                   Slack
---------------------------------------------
