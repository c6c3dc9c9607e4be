# Sign-off settings of both revisions at both grades

design = "design.json"
patience = 3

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

# Handshake bits between the clocks
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.cfg_req", "u_regs.cfg_ack", "u_regs.stat_req", "u_regs.stat_ack"]
reason = "request and acknowledge of the four-phase configuration and status handshakes"

# Data held stable while its request is synchronized
[[crossing]]
scheme = "qualified"
from = ["u_regs.cfg_xfer"]
to = ["u_regs.cfg"]
reason = "the configuration transfer register loads only while the fabric half of its handshake is idle and never while hresetn is low, so after hresetn it loads on the second hclk edge after the release, before the link reset lets the request rise; the pending copy loads from it only on a take that follows the synchronized request, and the take flag clears with the core half's link reset, which either reset asserts"

[[crossing]]
scheme = "qualified"
from = ["u_regs.stat_dwells_xfer", "u_regs.stat_ready_xfer", "u_regs.stat_errors_xfer"]
to = ["u_regs.dwells", "u_regs.core_ready", "u_regs.errors"]
reason = "the status transfer registers load only while the core half of the status handshake is idle; DWELLS, STATUS and ERRORS take them only on a take that follows the synchronized request, and the take flag clears with the fabric half's link reset, which either reset asserts"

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
