# Mollymawk-2SB back end: the 120 MHz speed grade of revision D, laid out anew in revision D's
# boundary

include = ["signoff/mollymawk_120.limits.toml", "signoff/power_sources.toml"]
design = "build/grade/src/design.json"

# Revision D's RTL, synthesized for 8.333 ns, is the netlist that the layout's logic is proved against.
[files]
synth = "build/grade/synth/mollymawk.v"
def = "build/grade/final/mollymawk.def"
gds = "build/grade/final/mollymawk.gds"

# The chip takes either part without a change around it, so the speed grade keeps revision D's
# boundary: the same outline, ports, pins and pin order. Everything inside the outline is new.
[frozen]
start = "build/revd/final/mollymawk.def"
keep = ["pins", "pin_order", "outline", "ports"]
reason = "a 120 MHz part in revision D's boundary, which chip integration keeps for both parts"

# The workload's power at 120 MHz stays within revision C's 58.82 mW times 120/100.
[[goal]]
figure = "power_mw"
max = 70.6

# Power of the sustained workload, after the constants are loaded, fed where
# the chip's TopMetal2 straps cross our TopMetal1 (power_sources.toml)
[power]
workload = "test=workload,fmt_ns=24.987,ring_ns=99.83,period_ns=8.333"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# Modes, with the speed grade's constraints
[[mode]]
name = "func"
sdc = ["build/grade/src/constraints/mollymawk_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/grade/src/constraints/mollymawk_shift.sdc"]

# SRAM macros of the kit. Their fast views are characterized at 1.32 V and
# -55 C, and the fast corner takes them by role.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added by the layout scripts after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches (sg13g2_dllrq_1) where a scan chain passes from one clock tree to another"

# Crossings from clk_ring to clk_core
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.cfg_req*"]
reason = "configuration commit request, a four-phase level held on clk_ring"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.*"]
to = ["u_sequencer.cfg_*_cdc_q"]
reason = "M, N, mu and the bounds, held by the ring while its commit request is high"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.const_req*"]
reason = "constant load and readback request, a four-phase level held on clk_ring"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.*"]
to = ["u_sequencer.const_*_cdc_q"]
reason = "constant address, data and operation, held by the ring while its request is high"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.run_req*"]
reason = "start and stop request, a four-phase level held on clk_ring"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.run_level*"]
to = ["u_sequencer.run_level_cdc_q"]
reason = "run level, held by the ring while its run request is high"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.snap_req*"]
reason = "status snapshot request, a four-phase level held on clk_ring"

# Crossings from clk_core to clk_ring
[[crossing]]
scheme = "synchroniser"
from = ["u_sequencer.u_cfg_request.ack_q", "u_sequencer.u_const_request.ack_q", "u_sequencer.u_run_request.ack_q", "u_sequencer.u_snap_request.ack_q"]
reason = "acknowledges of the four ring requests, four-phase levels held on clk_core"

[[crossing]]
scheme = "qualified"
from = ["u_sequencer.*"]
to = ["u_ring_node.*_cdc_q"]
reason = "constant readback word and status snapshot, held by core until the acknowledge falls"

# Crossings between clk_core and clk_fmt
[[crossing]]
scheme = "synchroniser"
from = ["u_sequencer.dump_req*"]
reason = "dump offer, a four-phase level held on clk_core; the words pass through u_dump_ram"

[[crossing]]
scheme = "synchroniser"
from = ["u_dump_reader.ack_q"]
reason = "dump acknowledge, a four-phase level held on clk_fmt"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fmt_n", "rst_ring_n"]
modes = ["func"]
reason = "reset pins, each taken by the two-flop synchronizer of its own domain, and rst_fmt_n also by u_sequencer.u_rst_fmt_seen, a reset synchronizer on clk_core that clears the dump offer together with the core reset"

[[crossing]]
scheme = "static"
from = ["rst_core_n", "rst_fmt_n", "rst_ring_n"]
modes = ["shift"]
reason = "the tester holds the reset pins high while shifting, as the shift constraints state"
