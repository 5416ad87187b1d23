name,figure,value
rast_part,cell_area_um2,363228
rast_part,core_area_um2,2.567e+06
rast_part,die_area_um2,2.63834e+06
rast_part,excepted_endpoints,0
rast_part,exceptions,2
rast_part,hold_slack_ns,0.066268
rast_part,period_ns,10
rast_part,power_mw,32.3606
rast_part,setup_slack_ns,0.034543
rast_part,timed_endpoints,10794
rast_part,wire_length_um,1.16012e+06
