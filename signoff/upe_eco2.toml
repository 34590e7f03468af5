include = "signoff/upe.limits.toml"
design = "build/eco2/design.json"

[vars]
start = "build/eco/results"
results = "build/eco2/results"
kit = "build/kit"

# The functional ECO's layout at the updated kit. The equivalence check's reference is the repaired RTL's
# reference netlist at the updated kit, with the hold logic synthesized alone and joined at the macro pins. The
# design description lists the patched copy of the RTL, so the bench, coverage, mutants and rtl check run on it.
[files]
synth = "build/eco2/reference.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

# UPDATED KIT
# The Liberty files hold no banned cell, so a banned instance left in the netlist has no timing view and fails
# the timing checks. The extraction rules and the technology LEF carry the higher met1 to met4 capacitance.
[[corner]]
name = "ss_100C_1v60"
lib = "$kit/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"
rcx = "$kit/rcx/rules.openrcx.sky130A.max.calibre"

[[corner]]
name = "tt_025C_1v80"
lib = "$kit/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"
rcx = "$kit/rcx/rules.openrcx.sky130A.nom.calibre"

[[corner]]
name = "ff_n40C_1v95"
lib = "$kit/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib"
rcx = "$kit/rcx/rules.openrcx.sky130A.min.calibre"

[platform]
lef = ["$kit/lef/sky130_fd_sc_hd.tlef", "$FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef"]

# AS THE CLOSED DESIGN'S CONFIGURATION
[[mode]]
name = "func"
sdc = ["constraints/upe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/upe_shift.sdc"]

# The flow's run-time copies of the macro LEFs carry the input gate area that the kit's leave out.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
model = ["macros/sky130_sram_1kbyte_1rw1r_8x1024_8.v"]
lef = "build/platform/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["macros/sky130_sram_1kbyte_1rw1r_32x256_8.v"]
lef = "build/platform/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["macros/sky130_sram_2kbyte_1rw1r_32x512_8.v"]
lef = "build/platform/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# The SRAM hold chain is set by the raw core reset and released through its two flops on clk.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_sram_hold.*"]
modes = ["func"]
reason = "rst_n sets both flops of the SRAM hold chain at once and is released through them on clk; the chain drives only SRAM select and write-enable pins"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ctl_rst_n"]
modes = ["func"]
reason = "outside resets, sampled for assertion and release by two-flop synchronizers on clk"

# SRAM SELECTS IN RESET
# The locked bench starts from zeros, where no select is active before the core reset. This bench starts from
# drawn register and memory values, and fails on any active or unknown select or write enable from the first
# edge with rst_n low to the edge on which the core leaves reset. The last run starts from all ones.
[[extra_bench]]
top = "eco2_select_watch_tb"
files = ["tests/eco2_select_watch_tb.sv"]
plusargs = ["+verilator+rand+reset+2 +verilator+seed+2", "+verilator+rand+reset+2 +verilator+seed+3",
            "+verilator+rand+reset+2 +verilator+seed+4", "+verilator+rand+reset+2 +verilator+seed+5",
            "+verilator+rand+reset+1"]

# IN RESEND AFTER AN ACKNOWLEDGMENT
# Packet M of an IN stream is asked for again twice, with two 1,024-byte packets between the requests, and the
# host acknowledges M after the first resend while a chunk waits for a free buffer entry. Every DPP after a
# DPH(S, seq M) must carry M's payload. The sweep moves the acknowledgment over 160 cycles in steps of 4.
[[extra_bench]]
top = "eco2_in_resend_tb"
files = ["tb/upe_tb_pkg.sv", "tests/eco2_in_resend_tb.sv"]
plusargs = ["+test=same_length", "+test=shorter_chunk", "+test=own_next", "+test=ack_sweep"]

# MISS QUEUE
# Rounds of seven misses against a full cache, the memory answering in 32 cycles, with the last stream asked
# for again while its miss waits, at every position of the queue. No stream may be fetched twice, and a lap of
# misses follows.
[[extra_bench]]
top = "eco2_miss_queue_tb"
files = ["tb/upe_tb_pkg.sv", "tb/upe_tb_memory.sv", "tests/eco2_miss_queue_tb.sv"]
plusargs = ["+test=rounds"]

# VICTIM ORDER
# Victims must go round the cache and leave the entries just filled for a lap, and a stream fetched among
# steady misses must still be cached when its host comes back 150 cycles after its ERDY.
[[extra_bench]]
top = "eco2_victim_order_tb"
files = ["tb/upe_tb_pkg.sv", "tb/upe_tb_memory.sv", "tests/eco2_victim_order_tb.sv"]
plusargs = ["+test=lap", "+test=return"]

# ERDY STREAM IDS
# Once the cache is full, uncached streams miss every 8 to 20 cycles and the descriptor memory answers in 1 to 32.
# The bench fails on an ERDY for a stream that no NRDY has left owed one, and on a stream still owed its ERDY
# after the traffic drains. The mixed run makes every third miss an IN stream, which keeps its primed mark until
# it is written back, so its ERDY is a victim's.
[[extra_bench]]
top = "eco2_erdy_owner_tb"
files = ["tb/upe_tb_pkg.sv", "tests/eco2_erdy_owner_tb.sv"]
plusargs = ["+test=out", "+test=mixed"]

# ACK ORDER AFTER A HELD LINK_TX
# With ACK(A) shown on a held link_tx, one or two IN requests and an OUT packet of C arrive, and link_tx is
# released at least 17 cycles after C's last beat. The answers must be ACK(A), ACK(C), then the IN answers in
# their order: a DPH, an NRDY, or both.
[[extra_bench]]
top = "eco2_ack_order_tb"
files = ["tb/upe_tb_pkg.sv", "tests/eco2_ack_order_tb.sv"]
plusargs = ["+test=dph", "+test=nrdy", "+test=both"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after the floorplan"

# The control reset synchronizer is clocked by its own gate, a copy of ctl_clk.
[[timing.clock]]
name = ["ctl_sync_clk"]
modes = ["func"]
period_ns = 25.6

# The locked port budgets name the functional mode. In shift the same budgets hold against the 50 ns clock,
# and the scan ports get the project's own.
[[timing.port]]
name = ["link_rx_*", "link_tx_*"]
modes = ["shift"]
input_ns = [0.0, 5.8]
output_ns = [0.0, 5.8]

[[timing.port]]
name = ["m_axis_*", "s_axis_*"]
modes = ["shift"]
input_ns = [0.0, 5.1]
output_ns = [0.0, 5.1]

[[timing.port]]
name = ["ctx_req_*", "ctx_rsp_*"]
modes = ["shift"]
input_ns = [0.0, 7.0]
output_ns = [0.0, 7.0]

[[timing.port]]
name = ["s_axil_*"]
modes = ["shift"]
input_ns = [0.0, 12.8]
output_ns = [0.0, 12.8]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 5.12]
output_ns = [0.0, 5.12]

# SRAM PINS
[[timing.macro_pin]]
name = ["u_lookup.u_stream_table_*.u_macro/addr*", "u_lookup.u_stream_table_*.u_macro/wmask0*", "u_lookup.u_context_*.u_macro/addr*", "u_lookup.u_context_*.u_macro/wmask0*", "u_inp.u_packet_*.u_macro/addr*", "u_inp.u_packet_*.u_macro/wmask0*"]
reason = "the SRAM views limit address and mask transitions to 40 ps, which no kit cell meets at any corner; the SDC holds these pins to 0.75 ns"

# NETLIST STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from clk flops to ctl_clk flops"

[[allow]]
what = "drivers"
names = ["clk_trunk_*", "clk_tap_*"]
reason = "the clock trunk's roots and stages and each tap are two equal clock cells side by side on one input net, paralleled for drive"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "every AXI4-Lite access gets an OKAY response"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_wdata[7]", "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axil_wstrb[2]", "s_axil_wstrb[3]"]
reason = "the registers are word-aligned and hold no bits at DEVICE bit 7 or above bit 15, so these address, data and strobe bits are ignored"

# FROZEN DESIGN
# Ports, pin shapes, pin order and the outline must stay as in the kit-update ECO. The repaired RTL is laid out
# anew, so the netlist, placement, clock tree and layers all change.
[frozen]
start = "$start/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# NO BANNED CELL
# The project's own check stands in, as for the kit-update ECO. It must pass on the clean copy and fail once a
# banned flop is put back into a copy of the netlist.
[[fault]]
name = "banned_flop"
build = "sed -i '0,/sky130_fd_sc_hd__sdfxtp_2 /s//sky130_fd_sc_hd__sdfxtp_1 /' build/eco2/results/upe.v"
command = "python3 scripts/check_banned.py --netlist build/eco2/results/upe.v --dont-use build/kit/dont_use.txt --rule"
says = "banned instances of"
needs = ["build/eco2/results/upe.v", "build/kit/dont_use.txt"]
