# Pangani-PRD clock-domain crossings

# Bound every path between two of the asynchronous clocks to one core period.
# The stream FIFO's Gray pointers and the register handshake pass through
# two-flop synchronizers, and the FIFO words and register data they qualify
# are held stable until the synchronized flag is seen, so the capture edge
# only matters for the bound, never for hold.
foreach {launch capture} {
  clk_stream clk_core
  clk_core clk_stream
  clk_reg clk_core
  clk_core clk_reg
} {
  # Keep the crossing's wire within one core period of its launch, whatever the phase.
  set_max_delay 12.5 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
  # The capturing domain resynchronizes or waits for a qualifier, so hold is not checked.
  set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}
