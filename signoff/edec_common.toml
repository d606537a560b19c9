# Sign-off entries shared by the edec level and its ECO levels. Each level names its modes, since the 160 MHz speed
# grade's functional mode reads its own constraints.

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Scan

[[timing.port]]
name = ["scan_in*", "scan_out*"]   # idle in functional mode, timed at the shift budget's share of their clock
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are added in layout; the RTL carries the scan ports with the outputs tied low"

# Clock-domain crossings

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset asserts asynchronously and is released through its two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.second", "u_reg_reset_sync.second"]
modes = ["func"]
reason = "the crossing's handshake reset, an OR of the two synchronized resets that acts only while both do; its release by either reset finds the other clock's handshake registers with their inputs at their reset values (the request held at 0 until the second register edge, the core side's registers at 0), so only the first stage of the acknowledge synchronizer can change, and it is there to settle"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives the clears directly and holds them still while it shifts"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sync*round_request*", "u_cfg_sync*round_ack*", "u_cfg_sync*core_ready*"]
reason = "the handshake's request and acknowledge, and the core's ready flag that marks its snapshot as whole, each through a two-flop synchronizer into the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_sync*config_held*", "u_cfg_sync*status_held*"]
reason = "configuration and status words held still in the sending clock and taken only where the synchronized request, acknowledge and ready flag allow: the configuration into the core's copy, the status snapshot into the register side's copy, and at the metal-only ECO level the held error clear into the distributor's error registers in the capture cycle"

# Structure

[[allow]]
what = "unread_input"
names = ["reg_wdata[6]", "reg_wdata[7]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the register map has no field at these bits of a write (GEOM leaves bits 6 and 7 free, and no register is wider than 14 bits), so writes ignore them"
