# Settings that both speed grades share

# The extra rules of the kit's deck run on one core and are left out above
# 10,000 cells at a release too
[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "every flop becomes a scan flop after the floorplan and the chains are stitched after global placement, where the RTL ties scan_out low"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req", "u_regs.ack"]
reason = "request and acknowledge levels of the APB bridge's four-phase handshake"

[[crossing]]
scheme = "qualified"
from = ["u_apb.hold_addr", "u_apb.hold_wdata", "u_apb.hold_write", "u_regs.ack_rdata", "u_regs.ack_error"]
reason = "held access and read data, read only once the synchronized request or acknowledge shows them stable"

[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_rst_n"]
modes = ["func"]
reason = "both resets assert asynchronously and are released through their own two-flop reset synchronizers; rst_n also raises the core-reset flag in the APB domain"

# In scan_shift both reset ports are held inactive by case analysis, as the
# tester holds them while it shifts, so that mode has no reset crossing.

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "APB byte address bits 1:0: every register is a 32-bit word, so the interface ignores them (Interface, APB port table)"
