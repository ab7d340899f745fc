# Pangani-PRD antenna repair after global route

# Repair with a margin, because the SRAM pins carry only the gate area that the
# run-time LEF gives them
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/prd_grt_antennas.log
