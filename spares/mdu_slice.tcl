# The slice's logic is dense and its clusters small: a lattice of 13 um gives about 15
# clusters, near 2% of the slice's cell area, where the top's 18 um already gives more.
set spare_plan_spacing 13

# The slice's leaves are shorter and more loaded, so a branch costs more per um.
set spare_wire_model {0.6 0.2 0.4 0.145}
