# Flow settings with signals allowed on TopMetal1, for scripts/check_floorplan.tcl (FLOW_CONFIG)
export DIE_AREA = 0 0 2336.04 1168.02
export CORE_AREA = 15.36 7.56 2320.32 1160.46
export MIN_ROUTING_LAYER = Metal1
export MAX_ROUTING_LAYER = TopMetal1
