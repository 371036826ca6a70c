# Flow settings with signals allowed on TopMetal1, for scripts/check_floorplan.tcl (FLOW_CONFIG)
export DIE_AREA = 0 0 2381.40 1190.70
export CORE_AREA = 15.36 7.56 2365.92 1183.14
export MIN_ROUTING_LAYER = Metal1
export MAX_ROUTING_LAYER = TopMetal1
