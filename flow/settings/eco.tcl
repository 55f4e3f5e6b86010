# ECO
# Sign-off extracts with the kit's rules for each corner, so the ECO does too.
set eco_rc_rules {
    slow    rules.openrcx.sky130A.max.calibre
    typical rules.openrcx.sky130A.nom.calibre
    fast    rules.openrcx.sky130A.min.calibre
}
set eco_slew_margin 10
set eco_cap_margin 10
set eco_setup_margin 0.05
set eco_hold_margin 0.05

# Each round of antenna repair costs one more detailed route of the whole block.
set eco_antenna_rounds 2

# The route stage converged in 9 passes and the ECO's routes in 7, and a route
# that stuck went on for 64 passes at one count of markers.
set eco_route_iterations 10
