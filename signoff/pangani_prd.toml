# Pangani-PRD sign-off configuration

include = "signoff/pangani_prd.limits.toml"
design = "design.json"
# A flat block of 60,000 cells and eight macros: allow three times the tools' usual time-outs
patience = 3

[files]
synth = "build/flow/results/sky130hd/pangani_prd/base/1_2_yosys.v"
odb = "build/flow/results/sky130hd/pangani_prd/base/6_final.odb"
gds = "build/flow/results/sky130hd/pangani_prd/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Port budgets that the specification leaves to the implementation
[[timing.port]]
name = "s_axis_tready"
modes = ["func"]
output_ns = [0.0, 14.0]

[[timing.port]]
name = "rpt_ready"
modes = ["func"]
input_ns = [0.0, 5.5]

[[timing.port]]
name = "clk_*"
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name = "rst_*"
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 5.0]
load_ff = 10

[[timing.port]]
name = "scan_en"
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "test_mode"
driver = "sky130_fd_sc_hd__buf_2"

# The functional ports keep their budgets while the chains shift
[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 14.0]
output_ns = [0.0, 14.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "rpt_*"
modes = ["shift"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# The layout uses the run-time LEF with antenna gate areas on every input pin
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["rtl/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[timing.macro_pin]]
name = ["*/addr0*", "*/addr1*", "*/wmask0*"]
reason = "The SRAM Liberty limits address and mask slew to 0.04 ns, its largest characterized slew, which no sky130hd cell meets at the slow corner; the SDC holds these pins to 0.5 ns."

# Stream FIFO
[[crossing]]
scheme = "synchroniser"
from = ["stream_in.fifo.wr_gray*", "stream_in.fifo.rd_gray*"]
reason = "Gray-coded FIFO pointers, each bit through a two-flop synchronizer; synthesis merges the read pointer's top binary bit into its equal top Gray bit"

[[crossing]]
scheme = "synchroniser"
from = ["stream_in.clear_request_reg", "stream_in.clear_ack_reg"]
reason = "input-path clear request and acknowledge levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["stream_in.fifo.words*"]
reason = "FIFO words, read by the core only below the synchronized write pointer"

# Register port
[[crossing]]
scheme = "synchroniser"
from = ["reg_port.request_reg", "regs.done_reg"]
reason = "four-phase request and done levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["core_ready_sync.data_out_reg"]
reason = "the register port's view of the core reset, a level that the core takes through a two-flop synchronizer and uses only to start taking requests after a core reset"

[[crossing]]
scheme = "qualified"
from = ["reg_port.request_we*", "reg_port.request_addr*", "reg_port.request_wdata*"]
reason = "loaded from the pins in the register port's IDLE state while reg_req is high, which includes every edge of a register-port reset, and held from request to acknowledge; the core samples them only once the synchronized request rises, and the request is low whenever they load"

[[crossing]]
scheme = "qualified"
from = ["regs.rdata*"]
reason = "read data held by the core until the request falls; taken on the clk_reg edge where the synchronized done is first seen"

# Resets
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n", "rst_stream_n", "rst_reg_n", "core_reset_sync.released_reg"]
reason = "asynchronous assertion, release through a reset synchronizer in each receiving domain; the core and register-port logic takes the other domains' resets only as synchronized levels"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are added by the flow after synthesis; scan_out is tied low in the RTL"

[power]
mode = "func"
workload = "test=workload"
from_ns = "busy_start_ns"
to_ns = "busy_end_ns"
