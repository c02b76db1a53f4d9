# ============================================================================
# dtc_top_g12.common.toml: top sign-off settings of the 1.2 GHz grade
# ============================================================================

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/dtc_top_g12.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dtc_top_g12.shift.sdc"]

# ============================================================================
# Port budgets
# ============================================================================

# Chain ports in the functional mode, which the tester holds still: the
# nominal delay of the constraints
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# ============================================================================
# Crossings
# ============================================================================

# Resets: each meets a two-stage synchronizer of its own domain. Sign-off
# searches the shift mode for no crossing, since it only shifts the chains.
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_fab_n"]
modes  = ["func"]
reason = "asynchronous active-low reset inputs, each synchronized in its own domain by dtc_reset_sync"

# PMIC acknowledge
[[crossing]]
scheme = "synchroniser"
from   = ["pmic_sw_ack"]
reason = "level from the PMIC, synchronized in the core"

# Command slot, fabric to core: request and acknowledge
[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.slot_request", "u_cdc.slot_ack"]
reason = "four-phase request and acknowledge of the command slot"

# Command slot data, held from request to acknowledge
[[crossing]]
scheme = "qualified"
from   = ["u_cdc.slot_code", "u_cdc.slot_full", "u_cdc.slot_panel_w", "u_cdc.slot_panel_h", "u_cdc.slot_desc"]
reason = "the code and the descriptor snapshot hold from request to acknowledge, and the core takes them on its synchronized request"

# Status snapshot, core to fabric: request and acknowledge
[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.status_request", "u_cdc.u_status_request_sync.stage_2"]
reason = "four-phase request and acknowledge of the status snapshot; the fabric's synchronized request is the acknowledge"

# Status snapshot data, held from request to acknowledge
[[crossing]]
scheme = "qualified"
from   = ["u_cdc.status_hold"]
reason = "the snapshot holds from request to acknowledge, and the fabric copies it on its synchronized request"

# Core reset status
[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset_sync.stage_2"]
reason = "the core's synchronized reset as a level, synchronized again in the fabric to hold command writes"

# ============================================================================
# Scan
# ============================================================================

# The top chains are stitched on the layout database. The RTL leaves their
# inputs unread and ties their outputs low.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in[32]", "scan_in[33]", "scan_in[34]", "scan_in[35]",
          "scan_in[36]", "scan_in[37]", "scan_in[38]", "scan_in[39]",
          "scan_out[32]", "scan_out[33]", "scan_out[34]", "scan_out[35]",
          "scan_out[36]", "scan_out[37]", "scan_out[38]", "scan_out[39]"]
stage  = "layout"
reason = "flops are swapped for scan flops and stitched by location on the layout database"

# ============================================================================
# Unread inputs
# ============================================================================

# AHB-Lite bits that the register map has no use for
[[allow]]
what   = "unread_input"
names  = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]",
          "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]",
          "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "every register is a word, whose size the slave checks, so the two low address bits carry nothing; htrans bit 0 only tells SEQ from NONSEQ, which the slave treats alike; coordinates are 12 bits in each half of the data word, so data bits 15 to 12 and 31 to 28 are not stored"

# ============================================================================
# Power
# ============================================================================

# Each bump pad feeds the M9 straps of its net under it (flow/dtc_top/bumps.csv).
[power]
# Feed points: written by flow/dtc_top/sources.tcl from the bump pins
sources.VDD = [
    ["M9", 107.575, 7.225],
    ["M9", 107.575, 10.875],
    ["M9", 107.575, 14.525],
    ["M9", 107.575, 18.175],
    ["M9", 113.825, 7.225],
    ["M9", 113.825, 10.875],
    ["M9", 113.825, 14.525],
    ["M9", 113.825, 18.175],
    ["M9", 107.575, 106.000],
    ["M9", 107.575, 110.000],
    ["M9", 107.575, 114.000],
    ["M9", 107.575, 118.000],
    ["M9", 113.825, 106.000],
    ["M9", 113.825, 110.000],
    ["M9", 113.825, 114.000],
    ["M9", 113.825, 118.000],
    ["M9", 107.575, 206.000],
    ["M9", 107.575, 210.000],
    ["M9", 107.575, 214.000],
    ["M9", 107.575, 218.000],
    ["M9", 113.825, 206.000],
    ["M9", 113.825, 210.000],
    ["M9", 113.825, 214.000],
    ["M9", 113.825, 218.000],
    ["M9", 107.575, 306.000],
    ["M9", 107.575, 310.000],
    ["M9", 107.575, 314.000],
    ["M9", 107.575, 318.000],
    ["M9", 113.825, 306.000],
    ["M9", 113.825, 310.000],
    ["M9", 113.825, 314.000],
    ["M9", 113.825, 318.000],
    ["M9", 107.575, 406.000],
    ["M9", 107.575, 410.000],
    ["M9", 107.575, 414.000],
    ["M9", 107.575, 418.000],
    ["M9", 113.825, 406.000],
    ["M9", 113.825, 410.000],
    ["M9", 113.825, 414.000],
    ["M9", 113.825, 418.000],
    ["M9", 107.575, 506.000],
    ["M9", 107.575, 510.000],
    ["M9", 107.575, 514.000],
    ["M9", 107.575, 518.000],
    ["M9", 113.825, 506.000],
    ["M9", 113.825, 510.000],
    ["M9", 113.825, 514.000],
    ["M9", 113.825, 518.000],
    ["M9", 107.575, 606.000],
    ["M9", 107.575, 610.000],
    ["M9", 107.575, 614.000],
    ["M9", 107.575, 618.000],
    ["M9", 113.825, 606.000],
    ["M9", 113.825, 610.000],
    ["M9", 113.825, 614.000],
    ["M9", 113.825, 618.000],
]
sources.VDD_SW = [
    ["M9", 7.575, 6.000],
    ["M9", 7.575, 10.000],
    ["M9", 7.575, 14.000],
    ["M9", 7.575, 18.000],
    ["M9", 13.825, 6.000],
    ["M9", 13.825, 10.000],
    ["M9", 13.825, 14.000],
    ["M9", 13.825, 18.000],
    ["M9", 7.575, 106.000],
    ["M9", 7.575, 110.000],
    ["M9", 7.575, 114.000],
    ["M9", 7.575, 118.000],
    ["M9", 13.825, 106.000],
    ["M9", 13.825, 110.000],
    ["M9", 13.825, 114.000],
    ["M9", 13.825, 118.000],
    ["M9", 7.575, 206.000],
    ["M9", 7.575, 210.000],
    ["M9", 7.575, 214.000],
    ["M9", 7.575, 218.000],
    ["M9", 13.825, 206.000],
    ["M9", 13.825, 210.000],
    ["M9", 13.825, 214.000],
    ["M9", 13.825, 218.000],
    ["M9", 7.575, 306.000],
    ["M9", 7.575, 310.000],
    ["M9", 7.575, 314.000],
    ["M9", 7.575, 318.000],
    ["M9", 13.825, 306.000],
    ["M9", 13.825, 310.000],
    ["M9", 13.825, 314.000],
    ["M9", 13.825, 318.000],
    ["M9", 7.575, 406.000],
    ["M9", 7.575, 410.000],
    ["M9", 7.575, 414.000],
    ["M9", 7.575, 418.000],
    ["M9", 13.825, 406.000],
    ["M9", 13.825, 410.000],
    ["M9", 13.825, 414.000],
    ["M9", 13.825, 418.000],
    ["M9", 7.575, 506.000],
    ["M9", 7.575, 510.000],
    ["M9", 7.575, 514.000],
    ["M9", 7.575, 518.000],
    ["M9", 13.825, 506.000],
    ["M9", 13.825, 510.000],
    ["M9", 13.825, 514.000],
    ["M9", 13.825, 518.000],
    ["M9", 7.575, 606.000],
    ["M9", 7.575, 610.000],
    ["M9", 7.575, 614.000],
    ["M9", 7.575, 618.000],
    ["M9", 13.825, 606.000],
    ["M9", 13.825, 610.000],
    ["M9", 13.825, 614.000],
    ["M9", 13.825, 618.000],
    ["M9", 57.575, 56.000],
    ["M9", 57.575, 60.000],
    ["M9", 57.575, 64.000],
    ["M9", 57.575, 68.000],
    ["M9", 63.825, 56.000],
    ["M9", 63.825, 60.000],
    ["M9", 63.825, 64.000],
    ["M9", 63.825, 68.000],
    ["M9", 57.575, 156.000],
    ["M9", 57.575, 160.000],
    ["M9", 57.575, 164.000],
    ["M9", 57.575, 168.000],
    ["M9", 63.825, 156.000],
    ["M9", 63.825, 160.000],
    ["M9", 63.825, 164.000],
    ["M9", 63.825, 168.000],
    ["M9", 57.575, 256.000],
    ["M9", 57.575, 260.000],
    ["M9", 57.575, 264.000],
    ["M9", 57.575, 268.000],
    ["M9", 63.825, 256.000],
    ["M9", 63.825, 260.000],
    ["M9", 63.825, 264.000],
    ["M9", 63.825, 268.000],
    ["M9", 57.575, 356.000],
    ["M9", 57.575, 360.000],
    ["M9", 57.575, 364.000],
    ["M9", 57.575, 368.000],
    ["M9", 63.825, 356.000],
    ["M9", 63.825, 360.000],
    ["M9", 63.825, 364.000],
    ["M9", 63.825, 368.000],
    ["M9", 57.575, 456.000],
    ["M9", 57.575, 460.000],
    ["M9", 57.575, 464.000],
    ["M9", 57.575, 468.000],
    ["M9", 63.825, 456.000],
    ["M9", 63.825, 460.000],
    ["M9", 63.825, 464.000],
    ["M9", 63.825, 468.000],
    ["M9", 57.575, 556.000],
    ["M9", 57.575, 560.000],
    ["M9", 57.575, 564.000],
    ["M9", 57.575, 568.000],
    ["M9", 63.825, 556.000],
    ["M9", 63.825, 560.000],
    ["M9", 63.825, 564.000],
    ["M9", 63.825, 568.000],
    ["M9", 57.575, 656.000],
    ["M9", 57.575, 660.000],
    ["M9", 57.575, 664.000],
    ["M9", 57.575, 668.000],
    ["M9", 63.825, 656.000],
    ["M9", 63.825, 660.000],
    ["M9", 63.825, 664.000],
    ["M9", 63.825, 668.000],
]
sources.VSS = [
    ["M9", 10.175, 56.000],
    ["M9", 10.175, 60.000],
    ["M9", 10.175, 64.000],
    ["M9", 10.175, 68.000],
    ["M9", 16.425, 56.000],
    ["M9", 16.425, 60.000],
    ["M9", 16.425, 64.000],
    ["M9", 16.425, 68.000],
    ["M9", 10.175, 156.000],
    ["M9", 10.175, 160.000],
    ["M9", 10.175, 164.000],
    ["M9", 10.175, 168.000],
    ["M9", 16.425, 156.000],
    ["M9", 16.425, 160.000],
    ["M9", 16.425, 164.000],
    ["M9", 16.425, 168.000],
    ["M9", 10.175, 256.000],
    ["M9", 10.175, 260.000],
    ["M9", 10.175, 264.000],
    ["M9", 10.175, 268.000],
    ["M9", 16.425, 256.000],
    ["M9", 16.425, 260.000],
    ["M9", 16.425, 264.000],
    ["M9", 16.425, 268.000],
    ["M9", 10.175, 356.000],
    ["M9", 10.175, 360.000],
    ["M9", 10.175, 364.000],
    ["M9", 10.175, 368.000],
    ["M9", 16.425, 356.000],
    ["M9", 16.425, 360.000],
    ["M9", 16.425, 364.000],
    ["M9", 16.425, 368.000],
    ["M9", 10.175, 456.000],
    ["M9", 10.175, 460.000],
    ["M9", 10.175, 464.000],
    ["M9", 10.175, 468.000],
    ["M9", 16.425, 456.000],
    ["M9", 16.425, 460.000],
    ["M9", 16.425, 464.000],
    ["M9", 16.425, 468.000],
    ["M9", 10.175, 556.000],
    ["M9", 10.175, 560.000],
    ["M9", 10.175, 564.000],
    ["M9", 10.175, 568.000],
    ["M9", 16.425, 556.000],
    ["M9", 16.425, 560.000],
    ["M9", 16.425, 564.000],
    ["M9", 16.425, 568.000],
    ["M9", 10.175, 655.800],
    ["M9", 10.175, 659.400],
    ["M9", 10.175, 663.000],
    ["M9", 10.175, 666.600],
    ["M9", 16.425, 655.800],
    ["M9", 16.425, 659.400],
    ["M9", 16.425, 663.000],
    ["M9", 16.425, 666.600],
    ["M9", 60.175, 6.000],
    ["M9", 60.175, 10.000],
    ["M9", 60.175, 14.000],
    ["M9", 60.175, 18.000],
    ["M9", 66.425, 6.000],
    ["M9", 66.425, 10.000],
    ["M9", 66.425, 14.000],
    ["M9", 66.425, 18.000],
    ["M9", 60.175, 106.000],
    ["M9", 60.175, 110.000],
    ["M9", 60.175, 114.000],
    ["M9", 60.175, 118.000],
    ["M9", 66.425, 106.000],
    ["M9", 66.425, 110.000],
    ["M9", 66.425, 114.000],
    ["M9", 66.425, 118.000],
    ["M9", 60.175, 206.000],
    ["M9", 60.175, 210.000],
    ["M9", 60.175, 214.000],
    ["M9", 60.175, 218.000],
    ["M9", 66.425, 206.000],
    ["M9", 66.425, 210.000],
    ["M9", 66.425, 214.000],
    ["M9", 66.425, 218.000],
    ["M9", 60.175, 306.000],
    ["M9", 60.175, 310.000],
    ["M9", 60.175, 314.000],
    ["M9", 60.175, 318.000],
    ["M9", 66.425, 306.000],
    ["M9", 66.425, 310.000],
    ["M9", 66.425, 314.000],
    ["M9", 66.425, 318.000],
    ["M9", 60.175, 406.000],
    ["M9", 60.175, 410.000],
    ["M9", 60.175, 414.000],
    ["M9", 60.175, 418.000],
    ["M9", 66.425, 406.000],
    ["M9", 66.425, 410.000],
    ["M9", 66.425, 414.000],
    ["M9", 66.425, 418.000],
    ["M9", 60.175, 506.000],
    ["M9", 60.175, 510.000],
    ["M9", 60.175, 514.000],
    ["M9", 60.175, 518.000],
    ["M9", 66.425, 506.000],
    ["M9", 66.425, 510.000],
    ["M9", 66.425, 514.000],
    ["M9", 66.425, 518.000],
    ["M9", 60.175, 606.000],
    ["M9", 60.175, 610.000],
    ["M9", 60.175, 614.000],
    ["M9", 60.175, 618.000],
    ["M9", 66.425, 606.000],
    ["M9", 66.425, 610.000],
    ["M9", 66.425, 614.000],
    ["M9", 66.425, 618.000],
    ["M9", 110.175, 56.000],
    ["M9", 110.175, 60.000],
    ["M9", 110.175, 64.000],
    ["M9", 110.175, 68.000],
    ["M9", 116.425, 56.000],
    ["M9", 116.425, 60.000],
    ["M9", 116.425, 64.000],
    ["M9", 116.425, 68.000],
    ["M9", 110.175, 156.000],
    ["M9", 110.175, 160.000],
    ["M9", 110.175, 164.000],
    ["M9", 110.175, 168.000],
    ["M9", 116.425, 156.000],
    ["M9", 116.425, 160.000],
    ["M9", 116.425, 164.000],
    ["M9", 116.425, 168.000],
    ["M9", 110.175, 256.000],
    ["M9", 110.175, 260.000],
    ["M9", 110.175, 264.000],
    ["M9", 110.175, 268.000],
    ["M9", 116.425, 256.000],
    ["M9", 116.425, 260.000],
    ["M9", 116.425, 264.000],
    ["M9", 116.425, 268.000],
    ["M9", 110.175, 356.000],
    ["M9", 110.175, 360.000],
    ["M9", 110.175, 364.000],
    ["M9", 110.175, 368.000],
    ["M9", 116.425, 356.000],
    ["M9", 116.425, 360.000],
    ["M9", 116.425, 364.000],
    ["M9", 116.425, 368.000],
    ["M9", 110.175, 456.000],
    ["M9", 110.175, 460.000],
    ["M9", 110.175, 464.000],
    ["M9", 110.175, 468.000],
    ["M9", 116.425, 456.000],
    ["M9", 116.425, 460.000],
    ["M9", 116.425, 464.000],
    ["M9", 116.425, 468.000],
    ["M9", 110.175, 556.000],
    ["M9", 110.175, 560.000],
    ["M9", 110.175, 564.000],
    ["M9", 110.175, 568.000],
    ["M9", 116.425, 556.000],
    ["M9", 116.425, 560.000],
    ["M9", 116.425, 564.000],
    ["M9", 116.425, 568.000],
    ["M9", 110.175, 655.800],
    ["M9", 110.175, 659.400],
    ["M9", 110.175, 663.000],
    ["M9", 110.175, 666.600],
    ["M9", 116.425, 655.800],
    ["M9", 116.425, 659.400],
    ["M9", 116.425, 663.000],
    ["M9", 116.425, 666.600],
]
# End of feed points
