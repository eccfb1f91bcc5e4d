# GLOBAL PLACEMENT
set place_density 0.62

# REPAIR
set setup_margin 0.0
