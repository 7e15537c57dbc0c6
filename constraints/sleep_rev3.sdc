# Metal revision 3, after constraints/sleep.sdc: fail_ready's clamp is the band's spare AND2 of group 26,
# whose name the clamps' pattern there does not match. Its enable (B, clamp_release through the band's
# repeaters) is held at 0 like the other clamps', so fail_ready is held low while the analysis domain is off.
set_case_analysis 0 [get_pins spare_g26_and2_0/B]
