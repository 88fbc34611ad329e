name,figure,value
core_ci,excepted_endpoints,900
core_ci,exceptions,10
core_ci,hold_slack_ns,-0.085381
core_ci,max_delays_ns,1.3
core_ci,multicycles,3
core_ci,period_ns,0.65
core_ci,setup_slack_ns,-0.063412
core_ci,timed_endpoints,988
core_small,excepted_endpoints,1128
core_small,exceptions,10
core_small,hold_slack_ns,-0.048909
core_small,max_delays_ns,1.34
core_small,multicycles,3
core_small,period_ns,0.67
core_small,setup_slack_ns,-0.056325
core_small,timed_endpoints,1392
l2_ci,excepted_endpoints,454
l2_ci,exceptions,20
l2_ci,hold_slack_ns,-0.007598
l2_ci,max_delays_ns,9.5
l2_ci,multicycles,3
l2_ci,period_ns,9.5
l2_ci,setup_slack_ns,-0.725908
l2_ci,timed_endpoints,1147
