name,figure,value
nador_l1d,hold_slack_ns,0.007134
nador_l1d,period_ns,1.111
nador_l1d,setup_slack_ns,0.024344
