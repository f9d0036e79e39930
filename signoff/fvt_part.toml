# ============================================================================
# fvt_part.toml : sign-off configuration of the partition
# ============================================================================

include = "signoff/fvt_part.limits.toml"
design  = "designs/fvt_part.json"

# ----------------------------------------------------------------------------
# Build results
# ----------------------------------------------------------------------------
[files]
synth = "build/synth/fvt_part/synth.v"
def   = "build/pnr/fvt_part/final.def"
gds   = "build/pnr/fvt_part/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/fvt_part.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fvt_part.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# 400 ps outside each way leaves the spine 941 - 28 - 2 x (clock-to-q + setup)
# between a top register and a partition pin
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

# Scan shift: 3 ns of the 10 ns period outside, as at the top
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The kit's view with its placeholder power removed (see the Makefile), so
# that the memory counts with the [power] figure below alone
[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]
lib   = { slow = "build/views/fakeram_256x128.lib", typical = "build/views/fakeram_256x128.lib", fast = "build/views/fakeram_256x128.lib" }

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the chains stitched after placement, and the RTL leaves scan_in unread and ties scan_out low"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
# test_mode is a port of every level so that the partition and the top share
# one scan interface; it only bypasses the top's reset synchronizers, and the
# partition has none.
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the partition holds no reset synchronizer for test_mode to bypass"

# ----------------------------------------------------------------------------
# Further testbenches
# ----------------------------------------------------------------------------
# The sweep's expiry bound at the smallest tick prescale, for both intervals.
# The bench drives the top, so it brings the top's own RTL.
[[extra_bench]]
top       = "fvt_sweep_tb"
files     = ["rtl/fvt_regfile_64x64.sv", "rtl/fvt_sync.sv", "rtl/fvt_reset_sync.sv", "rtl/fvt_fifo.sv",
             "rtl/fvt_skid.sv", "rtl/fvt_rf_fifo.sv", "rtl/fvt_desc_in.sv", "rtl/fvt_vrd_return.sv",
             "rtl/fvt_upd_queue.sv", "rtl/fvt_exp_queue.sv", "rtl/fvt_counters.sv", "rtl/fvt_tick.sv",
             "rtl/fvt_regs.sv", "rtl/fvt_ahb_slave.sv", "rtl/fvt_top.sv",
             "tb/macros/fakeram_256x128.v", "tb/macros/fakeregfile_64x64.v", "tb/fvt_sweep_tb.sv"]
plusargs  = ["+interval=1", "+interval=2", "+interval=1 +case=due3"]
timescale = "1ns/1ps"

# Expiry of entries whose update or hit is written after their set's read,
# under traffic aimed at one partition, and across a sweep interval and
# prescale lowered within one pass
[[extra_bench]]
top       = "fvt_pending_tb"
files     = ["rtl/fvt_regfile_64x64.sv", "rtl/fvt_sync.sv", "rtl/fvt_reset_sync.sv", "rtl/fvt_fifo.sv",
             "rtl/fvt_skid.sv", "rtl/fvt_rf_fifo.sv", "rtl/fvt_desc_in.sv", "rtl/fvt_vrd_return.sv",
             "rtl/fvt_upd_queue.sv", "rtl/fvt_exp_queue.sv", "rtl/fvt_counters.sv", "rtl/fvt_tick.sv",
             "rtl/fvt_regs.sv", "rtl/fvt_ahb_slave.sv", "rtl/fvt_top.sv",
             "tb/macros/fakeram_256x128.v", "tb/macros/fakeregfile_64x64.v", "tb/fvt_pending_tb.sv"]
plusargs  = ["+seed=1", "+seed=2", "+seed=3"]
timescale = "1ns/1ps"

[[extra_bench]]
top       = "fvt_lower_tb"
files     = ["rtl/fvt_regfile_64x64.sv", "rtl/fvt_sync.sv", "rtl/fvt_reset_sync.sv", "rtl/fvt_fifo.sv",
             "rtl/fvt_skid.sv", "rtl/fvt_rf_fifo.sv", "rtl/fvt_desc_in.sv", "rtl/fvt_vrd_return.sv",
             "rtl/fvt_upd_queue.sv", "rtl/fvt_exp_queue.sv", "rtl/fvt_counters.sv", "rtl/fvt_tick.sv",
             "rtl/fvt_regs.sv", "rtl/fvt_ahb_slave.sv", "rtl/fvt_top.sv",
             "tb/macros/fakeram_256x128.v", "tb/macros/fakeregfile_64x64.v", "tb/fvt_lower_tb.sv"]
plusargs  = ["+new_interval=16", "+new_interval=32"]
timescale = "1ns/1ps"

# Descriptors of one expired flow and of a deleted one, streamed while the
# tick and the partition's updates must keep moving, and a newer update over
# a tombstone whose delete is still waiting to be written
[[extra_bench]]
top       = "fvt_stream_tb"
files     = ["rtl/fvt_regfile_64x64.sv", "rtl/fvt_sync.sv", "rtl/fvt_reset_sync.sv", "rtl/fvt_fifo.sv",
             "rtl/fvt_skid.sv", "rtl/fvt_rf_fifo.sv", "rtl/fvt_desc_in.sv", "rtl/fvt_vrd_return.sv",
             "rtl/fvt_upd_queue.sv", "rtl/fvt_exp_queue.sv", "rtl/fvt_counters.sv", "rtl/fvt_tick.sv",
             "rtl/fvt_regs.sv", "rtl/fvt_ahb_slave.sv", "rtl/fvt_top.sv",
             "tb/macros/fakeram_256x128.v", "tb/macros/fakeregfile_64x64.v", "tb/fvt_stream_tb.sv"]
plusargs  = ["+case=tombstone +gap=2 +seed=2", "+case=idle1 +gap=3 +seed=2",
             "+case=spread +gap=1 +seed=1", "+case=reuse_tombstone +seed=1",
             "+case=reinstall +seed=1"]
timescale = "1ns/1ps"

# Installs into full sets, with the victim judged by remaining life, ties
# and expired ways, in three rounds of which two wrap the tick
[[extra_bench]]
top       = "fvt_ways_tb"
files     = ["rtl/fvt_regfile_64x64.sv", "rtl/fvt_sync.sv", "rtl/fvt_reset_sync.sv", "rtl/fvt_fifo.sv",
             "rtl/fvt_skid.sv", "rtl/fvt_rf_fifo.sv", "rtl/fvt_desc_in.sv", "rtl/fvt_vrd_return.sv",
             "rtl/fvt_upd_queue.sv", "rtl/fvt_exp_queue.sv", "rtl/fvt_counters.sv", "rtl/fvt_tick.sv",
             "rtl/fvt_regs.sv", "rtl/fvt_ahb_slave.sv", "rtl/fvt_top.sv",
             "tb/macros/fakeram_256x128.v", "tb/macros/fakeregfile_64x64.v", "tb/fvt_ways_tb.sv"]
plusargs  = ["+seed=1"]
timescale = "1ns/1ps"

# Resets in traffic and on an idle partition, held 2 to 12 cycles, with the
# outputs judged at every edge and the table found empty after each clear.
# The bench drives the partition's ports alone.
[[extra_bench]]
top       = "fvt_ports_tb"
files     = ["tb/macros/fakeram_256x128.v", "tb/fvt_ports_tb.sv"]
plusargs  = ["+seed=1", "+seed=2", "+seed=3"]
timescale = "1ns/1ps"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# Enable duty of one table SRAM in the sustained workload, estimated from the
# plan until the bench measures it. The top spreads one descriptor a cycle and
# one update every second cycle over four partitions and two banks, so a bank
# sees 0.125 descriptor reads and 0.0625 update reads a cycle, and both macros
# of the bank are enabled for each. Every hit and every applied update then
# writes back one word as a read and a write of one macro, which adds
# 2 x 0.1875 / 2 = 0.1875 a macro. The sweep reads one set every 16 cycles in
# alternate banks, 0.031 a macro. The duty is 0.1875 + 0.1875 + 0.031 = 0.41,
# and 0.41 x 4 mW = 1.63 mW for each macro.
[power]
mode     = "func"
macro_mw = { fakeram_256x128 = 1.63 }
