# Pangani-PRD placement repair settings, restored

set_case_analysis 0 [get_ports test_mode]
report_check_types -max_slew -max_capacitance -max_fanout -violators
