# GLOBAL PLACEMENT
set place_density 0.55

# REPAIR
set setup_margin 0.0
