Stage 6_final, corners slow typ fast
worst slack max 0.029
worst slack min 0.054
tns max 0.000
Corner slow
Group                                   Slack
---------------------------------------------
asynchronous                            3.553
path delay                              3.138
core_clk                                0.029
hclk                                   10.089

Group                                   Slack
---------------------------------------------
