# REPAIR
set setup_margin 10
set hold_margin 10

# LAYERS
set clock_trunk_layers M4-M7

# GLOBAL ROUTE
set routing_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.2 M7 0.2}

# DETAILED ROUTE
set route_entry_slack -30   ;# ps at global route, at either corner
set route_iterations 64

# ECO
set eco_setup_margin 5
set eco_hold_margin 5
