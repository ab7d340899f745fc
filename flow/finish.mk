# Pangani-PRD finishing settings

# Metal fill
export USE_FILL = 1
