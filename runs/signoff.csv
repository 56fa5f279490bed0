name,figure,value
nador_l1d,hold_slack_ns,0.006794
nador_l1d,period_ns,1.111
nador_l1d,setup_slack_ns,0.020336
