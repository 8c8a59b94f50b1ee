# ------------------------------------------------------------------------------
# peridot_dcc.toml : sign-off configuration of the checker
# ------------------------------------------------------------------------------

include = "signoff/peridot_dcc.limits.toml"
design  = "design.json"
patience = 4

# The block in the standard outline, implemented by make from its synthesized netlist: the route stage makes the
# routed database and the post-route repair (flow/repair.mk) the one signed off. It is a new implementation, so
# it has no frozen table and no goals of its own.
[files]
synth = "build/flow/1_synth.v"
odb   = "build/final/final.odb"
gds   = "build/final/final.gds"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The kit has a typical view of each macro only. The slow and fast views are derived from it by
# scripts/macro_views.py (make macro-views), and every stage that times reads the same files.

[[macro]]
name  = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]
lib   = { slow = "build/flow/lib/fakeregfile_64x64_SS.lib", typical = "build/flow/lib/fakeregfile_64x64_TT.lib", fast = "build/flow/lib/fakeregfile_64x64_FF.lib" }

[[macro]]
name  = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]
lib   = { slow = "build/flow/lib/fakeram_256x128_SS.lib", typical = "build/flow/lib/fakeram_256x128_TT.lib", fast = "build/flow/lib/fakeram_256x128_FF.lib" }

[[macro]]
name  = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.sv"]
lib   = { slow = "build/flow/lib/fakeram7_256x32_SS.lib", typical = "build/flow/lib/fakeram7_256x32_TT.lib", fast = "build/flow/lib/fakeram7_256x32_FF.lib" }

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# Lockup latches hold each chain's bit across a change of clock domain in shift.
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "DLLx1 lockup latches at each change of clock domain in the scan chains (Specification, Clock trees, scan and power)"

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by the flow after placement"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# Each reset port asserts its domain's two-stage synchronizer asynchronously and is released through it. In
# test_mode the synchronizers are bypassed, so these entries hold for the functional mode.
[[crossing]]
scheme = "reset"
from   = ["cha_rst_n", "chb_rst_n", "core_rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "Reset ports, asserted asynchronously and released through each domain's reset synchronizer (Specification, Resets)"

# A channel's and the core's synchronized resets also clear the FIFO pointer synchronizers of the other side.
[[crossing]]
scheme = "reset"
from   = ["u_cha_reset.u_second", "u_chb_reset.u_second", "u_core_reset.u_second"]
modes  = ["func"]
reason = "Synchronized domain resets that clear the far side's pointer synchronizers of each FIFO (Specification, Resets)"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cha.u_fifo.read_gray", "u_cha.u_fifo.write_gray", "u_chb.u_fifo.read_gray", "u_chb.u_fifo.write_gray"]
reason = "Gray-coded FIFO pointers, one bit changing per pointer step (Specification, Memories)"

[[crossing]]
scheme = "synchroniser"
from   = ["u_config.request", "u_config.settings_seen", "u_config.snapshot_acknowledge", "u_config.core_snapshot_acknowledge",
          "u_config.dump_seen", "u_config.window_seen"]
reason = "Toggle handshakes of the configuration transfer, the snapshots and the dump (Specification, Clocks and modes)"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_reset.u_second"]
reason = "The ring domain's synchronized reset, carried as a level into each other domain to hold its handshakes in reset (Specification, Resets)"

[[crossing]]
scheme = "qualified"
from   = ["u_config.g_held_settings[*].held", "u_config.held_window"]
reason = "Settings held in the ring domain while a toggle request is synchronized; the far side loads them on the request's edge"

[[crossing]]
scheme = "qualified"
from   = ["u_cha.u_decode.protocol_snapshot", "u_chb.u_decode.protocol_snapshot",
          "u_cha.u_verdict.counter_snapshot", "u_chb.u_verdict.counter_snapshot"]
reason = "Snapshots frozen by a synchronized request; the ring reads a byte only once the acknowledge has returned, and no capture follows it without a new SNAPSHOT write (dcc_config_sync)"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

[power]
mode     = "func"
workload = "test=workload"

# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------

# The verdict unit compares every byte of a read again, as in release 1.1
[[fault]]
patch = "tests/faults/edc_mask_removed.patch"
fails = "bench"
