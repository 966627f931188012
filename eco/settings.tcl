# zrop ECO settings

# Period of the second stepping, in ps, which make passes
set eco_period $::env(ECO_PERIOD_PS)

# Repair only where a check misses, and then aim at the flow's margins in
# ps, so that the round's extraction and sign-off's may differ a little
set eco_setup_trigger 0.0
set eco_hold_trigger 0.0
set eco_setup_margin 10
set eco_hold_margin 10

# SLVT share of the standard cells, in percent, that Vt swaps may reach
set eco_slvt_cap 25.0

# Free the SLVT cells for swaps. Weak, scan, clock-gate and DFFHQx4 cells
# stay barred as in the flow.
set eco_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*}

# Scenes of the ECO: every mode at both corners
set eco_modes {func shift capture}
