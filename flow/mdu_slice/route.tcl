# REPAIR
set setup_margin 10
set hold_margin 10          ;# flat timing at the top reads hold inside a block up to 6 ps worse

# LAYERS
set clock_trunk_layers M4-M6

# GLOBAL ROUTE
# M2 and M3 lose part of their tracks to pin access, and M4 to M6 carry the fill bus
# straight across the slice.
set routing_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.2}

# DETAILED ROUTE
set route_entry_slack -30   ;# ps at global route, at either corner
set route_iterations 64

# ECO
set eco_setup_margin 5
set eco_hold_margin 5
