# CELL GRID
# Rails on M1 and M2 and a mesh of M5 and M6 straps feed the strip. M7 straps run over the
# whole die and land on the slices' M6 pins, and the M8 and M9 mesh above them takes the
# supply from the bumps. The cut pitches keep the V6 and V8 arrays within the deck's
# spacing, which pdngen's default arrays break on this kit.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.0
# The SSIT pairs in the strip's corners lie 50 um from the nearest bump of one rail, and
# at a 12.5 um pitch the mesh's spreading alone took the drop there over its share.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.2 -pitch 6.25 -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.2 -pitch 6.25 -offset 3.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SLICE GRID
define_pdn_grid -name slices -voltage_domains CORE -macro -cells $hardened_blocks \
  -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}

# SSIT GRID
define_pdn_grid -name ssits -voltage_domains CORE -macro -cells $macro_names \
  -orient {R0 R180 MX MY} -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid ssits -layers {M4 M5}
