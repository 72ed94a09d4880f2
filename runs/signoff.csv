name,figure,value
rimu_engine,hold_slack_ns,0.012197
rimu_engine,period_ns,0.909
rimu_engine,setup_slack_ns,0
