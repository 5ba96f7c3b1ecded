Stage 6_final, corners slow typ fast
worst slack max 0.049
worst slack min 0.063
tns max 0.000
Corner slow
Group                                   Slack
---------------------------------------------
asynchronous                            4.101
path delay                              3.731
core_clk                                0.049
hclk                                   10.033

Group                                   Slack
---------------------------------------------
