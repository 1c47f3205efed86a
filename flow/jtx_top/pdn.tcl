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
# their straps are spread evenly with one of each net every 5.4 um, which lets a 21.6 um
# bump pad land on four straps of its own net wherever it sits. M8 and M9 straps are
# 1.6 um wide, since 2.0 um at this pitch would stand 0.7 um apart where the kit's deck
# asks 1.0 um (M8.S.8, M9.S.8).
# Every point of the top's static drop over 2% has been a lane's supply terminal, so the
# current has to come down over the lanes. On the flow's estimate of the placed top
# (make probe-ir, lanes at 125 mW) the grid of top-b15 (M7 0.544 um every 5.4 um, 2.0 um
# mesh every 10.8 um) read 5.27%, this mesh with that M7 3.70%, and M7 straps every 2.7 um
# 3.05% at 0.288 um and 3.08% at 0.544 um wide, where 0.544 um every 5.4 um read 3.71%:
# the number of M7 crossings over the lanes' M6 pins decides, not the strap width. So M7
# has narrow straps, one of each net every 2.7 um, which take as many M7 tracks as before.
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.288 -pitch 2.7 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.5
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.5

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
