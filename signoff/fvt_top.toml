# ============================================================================
# fvt_top.toml : sign-off configuration of the top level
# ============================================================================

include = ["signoff/fvt_top.limits.toml", "signoff/fvt_top.sources.toml"]
design  = "designs/fvt_top.json"

# ----------------------------------------------------------------------------
# Build results
# ----------------------------------------------------------------------------
[files]
synth = "build/synth/fvt_top/synth.v"
def   = "build/pnr/fvt_top/final.def"
gds   = "build/pnr/fvt_top/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/fvt_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fvt_top.shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The partition's views from its layout. An early run before that layout can
# take the synthesis model: -D part_slow=build/synth/fvt_part/fvt_part.lib,
# and the same for part_typical and part_fast.
[vars]
part_slow    = "build/pnr/fvt_part/fvt_part_slow.lib"
part_typical = "build/pnr/fvt_part/fvt_part_typical.lib"
part_fast    = "build/pnr/fvt_part/fvt_part_fast.lib"

[[macro]]
name = "fvt_part"
lef  = "build/pnr/fvt_part/fvt_part.lef"
gds  = "build/pnr/fvt_part/final.gds"
lib  = { slow = "$part_slow", typical = "$part_typical", fast = "$part_fast" }

[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

# The kit's view with its placeholder power removed (see the Makefile), so
# that the memory counts with the [power] figure below alone
[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]
lib   = { slow = "build/views/fakeregfile_64x64.lib", typical = "build/views/fakeregfile_64x64.lib", fast = "build/views/fakeregfile_64x64.lib" }

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
modes  = ["func"]
reason = "asynchronous assertion, release through the core reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["fabric_rst_n"]
modes  = ["func"]
reason = "asynchronous assertion, release through the fabric reset synchronizer"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "fabric_rst_n"]
modes  = ["shift"]
reason = "test_mode routes the reset pins past their synchronizers, and the tester holds them still while the chains shift"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_slave.request_q"]
reason = "AHB request, the fabric side of the four-phase handshake, into the core side's two-flop synchronizer"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_regs.acknowledge_q"]
gated_by = ["u_fabric_reset.held_n"]
reason   = "acknowledge, the core side of the four-phase handshake, into the fabric side's two-flop synchronizer, which the synchronized fabric reset clears"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_slave.payload_address", "u_ahb_slave.payload_write", "u_ahb_slave.payload_size", "u_ahb_slave.payload_data"]
reason = "the request payload loads only when a request starts and holds until the acknowledge is seen, and the core loads it once the synchronized request rises"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.read_data_q", "u_regs.error_q"]
reason = "read data and error flag change only while the acknowledge is low, and the fabric side loads them once the synchronized acknowledge rises"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
# The slave serves SEQ as NONSEQ and BUSY as IDLE, so htrans[1] alone decides
# whether a transfer is taken.
[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "SEQ is served as NONSEQ and BUSY as IDLE, so only htrans[1] is read"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the chains stitched after placement, and the RTL leaves scan_in unread and ties scan_out low"

# ----------------------------------------------------------------------------
# Further testbenches
# ----------------------------------------------------------------------------
# The sweep's expiry bound at the smallest tick prescale, for both intervals,
# and with three due ways in every set of one partition at interval 1
[[extra_bench]]
top       = "fvt_sweep_tb"
files     = ["tb/macros/fakeram_256x128.v", "tb/macros/fakeregfile_64x64.v", "tb/fvt_sweep_tb.sv"]
plusargs  = ["+interval=1", "+interval=2", "+interval=1 +case=due3"]
timescale = "1ns/1ps"

# Counter 7 held between the bounds that the tick's progress gives, and left
# at 0 under write-back traffic on the sweep's bank
[[extra_bench]]
top       = "fvt_hold_tb"
files     = ["tb/macros/fakeram_256x128.v", "tb/macros/fakeregfile_64x64.v", "tb/fvt_hold_tb.sv"]
plusargs  = ["+case=dr43", "+case=hold", "+case=idle", "+case=sweepoff", "+case=clear", "+case=reset", "+case=aging"]
timescale = "1ns/1ps"

# Expiry of entries whose update or hit is written after their set's read,
# under traffic aimed at one partition, and across a sweep interval and
# prescale lowered within one pass
[[extra_bench]]
top       = "fvt_pending_tb"
files     = ["tb/macros/fakeram_256x128.v", "tb/macros/fakeregfile_64x64.v", "tb/fvt_pending_tb.sv"]
plusargs  = ["+seed=1", "+seed=2", "+seed=3"]
timescale = "1ns/1ps"

[[extra_bench]]
top       = "fvt_lower_tb"
files     = ["tb/macros/fakeram_256x128.v", "tb/macros/fakeregfile_64x64.v", "tb/fvt_lower_tb.sv"]
plusargs  = ["+new_interval=16", "+new_interval=32"]
timescale = "1ns/1ps"

# Descriptors of one expired flow and of a deleted one, streamed while the
# tick and the partition's updates must keep moving, and a newer update over
# a tombstone whose delete is still waiting to be written
[[extra_bench]]
top       = "fvt_stream_tb"
files     = ["tb/macros/fakeram_256x128.v", "tb/macros/fakeregfile_64x64.v", "tb/fvt_stream_tb.sv"]
plusargs  = ["+case=tombstone +gap=2 +seed=2", "+case=idle1 +gap=3 +seed=2",
             "+case=spread +gap=1 +seed=1", "+case=reuse_tombstone +seed=1",
             "+case=reinstall +seed=1"]
timescale = "1ns/1ps"

# Installs into full sets, with the victim judged by remaining life, ties
# and expired ways, in three rounds of which two wrap the tick
[[extra_bench]]
top       = "fvt_ways_tb"
files     = ["tb/macros/fakeram_256x128.v", "tb/macros/fakeregfile_64x64.v", "tb/fvt_ways_tb.sv"]
plusargs  = ["+seed=1"]
timescale = "1ns/1ps"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The update queue writes one update every second cycle and reads it out at
# the same rate, 1.0 access a cycle on the macro, so 1.5 mW. The expiry queue
# carries fewer words, but both share the macro's name, so both are taken at
# the update queue's figure. The partitions bring their own run's power.
[power]
mode     = "func"
macro_mw = { fakeregfile_64x64 = 1.5 }

