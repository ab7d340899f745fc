# Pangani-PRD finishing settings

# Metal fill
# Off: the platform's layer map has no fill layers, so the GDS lost the fill that
# the database held, and the sign-off run checks no density.
export USE_FILL = 0

# Supply nets for the flow's own drop report
export PWR_NETS_VOLTAGES = VPWR 1.8
export GND_NETS_VOLTAGES = VGND 0.0
