# jtx_top power grid: rails and straps in the spine, M7 down to the lanes, M8 and M9 mesh

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Spine and channels
define_pdn_grid -name core -voltage_domains CORE -pins $::env(POWER_PIN_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Whole die
# M7 crosses the lanes and drops onto their M6 pins. M8 and M9 carry no signals, so
# their straps are spread evenly with one of each net every 10.8 um, which lets a
# 21.6 um bump pad land on two straps of its own net wherever it sits.
# The routed top of run top-b13 read 3.29% of static drop on VDD against 2%, and every
# point over 2% was a lane's supply terminal (18.5 to 23.0 mV), with the spine's worst
# cell at 8.8 mV (runs/top_signoff.rst, Where the static drop lies): the current of
# about 82 mA a lane has to come down through the mesh and M7 over the lanes. So M7 has
# one strap of each net every 5.4 um instead of 10.8, twice the straps and cuts onto the
# lanes' M6 pins, and M8 and M9 straps are 2.0 um wide, the kit's widest (PDN-0107),
# instead of 1.6 (about 2.2 ohm a square for each net instead of 2.7). The M8 and M9
# straps keep their centre lines, so the bump feed points of the sign-off configuration
# still lie on them.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 3.4 -pitch 10.8 -offset 2.5
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 3.4 -pitch 10.8 -offset 2.5

# The kit's rules want 45 nm between V6 cuts and 57 nm between V8 cuts, wider than
# pdngen's default arrays, so both connections get an explicit cut pitch. Between M6 and
# M7 the cuts stand 0.34 um apart across the upright M7 strap and 0.08 um apart across
# the level M6 strap; a denser array breaks V6.S.1-2-3, which only sign-off's deck checks.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Lanes
define_pdn_grid -name lanes -macro -cells jtx_lane -voltage_domains CORE \
    -halo [lrepeat 4 $::env(MACRO_HALO)] -grid_over_boundary
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.34 0.08}
