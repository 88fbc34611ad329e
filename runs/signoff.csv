name,figure,value
core_small,excepted_endpoints,1128
core_small,exceptions,10
core_small,hold_slack_ns,-0.048909
core_small,max_delays_ns,1.34
core_small,multicycles,3
core_small,period_ns,0.67
core_small,setup_slack_ns,-0.056325
core_small,timed_endpoints,1392
