# Sign-off of the moment bus ECO

# This revision's stream budgets come first, written by scripts/eco_limits.py
# from the locked limits, because the first port entry that matches binds. The
# locked limits follow and give every other limit and goal.
include = ["signoff/nzega_meu_eco.limits.toml", "signoff/nzega_meu.limits.toml", "signoff/nzega_meu.power.toml"]
name = "nzega_meu_eco"
design = "design.json"
patience = 3

[vars]
build = "build"

[files]
synth = "$build/synth/nzega_meu.v"
def = "$build/eco/8_final.def"
gds = "$build/eco/nzega_meu.gds"

# Workload power at most release 1.3's 145.5 mW plus 1%, within the goal of 162 mW
[[goal]]
figure = "power_mw"
max = 147.0

[[mode]]
name = "func"
sdc = ["eco/constraints/nzega_meu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/constraints/nzega_meu_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

[decks]
extra_rules = false

# The base layout, of which only the moment pins and the metal and via layers may change
[frozen]
start = "$build/layout/8_final.def"
keep = ["ports", "logic", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
except = ["mom_*"]
reason = "the ECO moves the moment bus from the east edge to the north edge above the east region, with spare buffers of the base as its repeaters"

# Modes, macros, crossings and allowed cases below are those of signoff/nzega_meu.toml.
# Change both files together.

# Handshake bits between the clocks
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.cfg_req", "u_regs.cfg_ack", "u_regs.stat_req", "u_regs.stat_ack"]
reason = "request and acknowledge of the four-phase configuration and status handshakes"

# Data held stable while its request is synchronized
[[crossing]]
scheme = "qualified"
from = ["u_regs.cfg_xfer", "u_regs.stat_dwells_xfer", "u_regs.stat_ready_xfer", "u_regs.stat_errors_xfer"]
reason = "transfer registers that load only while the handshake is idle and are taken after the synchronized request"

# Resets into their synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
to = ["u_rst_core.stage", "u_rst_core.released", "u_regs.u_core_link_reset.stage", "u_regs.u_core_link_reset.released", "u_regs.u_fabric_link_reset.stage", "u_regs.u_fabric_link_reset.released"]
modes = ["func"]
reason = "the core reset and the handshake halves are released through two-stage reset synchronizers"

# Reset pins in scan shift
# test_mode bypasses the reset synchronizers, and with scan_en free in shift the
# reset pins reach registers of both clocks through the functional logic.
[[crossing]]
scheme = "other"
from = ["hresetn", "rst_n"]
modes = ["shift"]
reason = "in scan shift test_mode bypasses the reset synchronizers, so both reset pins act directly on the registers of both clocks; the tester holds them inactive while it shifts and changes them only between patterns"

# Fabric reset of the AHB-Lite slave
[[crossing]]
scheme = "other"
from = ["hresetn"]
modes = ["func"]
reason = "AHB-Lite releases HRESETn synchronously to HCLK, so the slave's registers take it directly and serve the first transfer after reset; the release is bounded by set_max_delay from the pin"

[[allow]]
what = "unread_input"
names = ["htrans[0]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "htrans[0] only tells SEQ from NONSEQ and BUSY from IDLE, which the slave treats alike; no register has bits above 23"
