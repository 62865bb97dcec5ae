# Layout settings with the wrong utilization, for the floorplan check

export CORE_UTILIZATION = 60
export CORE_ASPECT_RATIO = 1.3
export MACRO_HALO = 2
export MACRO_SPACING = 10
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export SCAN_CHAINS = 16
