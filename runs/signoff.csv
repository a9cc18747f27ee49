name,figure,value
fowey,excepted_endpoints,8786
fowey,exceptions,21
fowey,hold_slack_ns,0.073044
fowey,max_delays_ns,7.14
fowey,period_ns,7.14
fowey,setup_slack_ns,-0.428721
fowey,timed_endpoints,63688
