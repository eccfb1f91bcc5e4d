# GLOBAL PLACEMENT
set place_density 0.50

# REPAIR
set setup_margin 0.0
set keep_port_buffers 1    ;# sign-off wants a buffer at every port
