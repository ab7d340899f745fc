# Pangani-PRD resets

# Each reset is asserted asynchronously and released through a synchronizer in
# its own domain, so only the raw reset's wire is bounded.
set_max_delay 12.5 -ignore_clock_latency -from [get_ports {rst_core_n rst_stream_n rst_reg_n}]
# The release is resynchronized, so the raw reset has no hold requirement.
set_false_path -hold -from [get_ports {rst_core_n rst_stream_n rst_reg_n}]
