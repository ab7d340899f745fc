# Pangani-PRD finishing settings

# Metal fill
export USE_FILL = 1

# Supply nets for the flow's own drop report
export PWR_NETS_VOLTAGES = VPWR 1.8
export GND_NETS_VOLTAGES = VGND 0.0

# Layout technology with the fill layers mapped, from flow/views.py
export KLAYOUT_TECH_FILE = $(VIEWS_DIR)/sky130hd.lyt
