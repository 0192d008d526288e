[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched after global placement"

# the flow builds with the kit's own technology LEF, whose TopVia1 rule the grid's vias name
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "a zero-wait slave of single registers takes every transfer with HTRANS[1] set; bit 0 only tells SEQ from NONSEQ"

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_config_crossing.acknowledge", "u_config_crossing.request", "u_status_crossing.acknowledge", "u_status_crossing.request"]
reason = "four-phase handshakes of the configuration and status transfers, each level through a bit_sync"

[[crossing]]
scheme = "synchroniser"
from = ["busy_held"]
reason = "the registered busy level for the status register, through a bit_sync"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.held", "u_core_reset.meta"]
reason = "the core reset is asserted at once and released through reset_sync"

[[crossing]]
scheme = "reset"
from = ["fabric_rst_n"]
to = ["u_fabric_up_sync.meta"]
reason = "the fabric reset reaches the core domain through a bit_sync that clears the core ends of both handshakes"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.held"]
reason = "the synchronized core reset reaches the fabric domain through a bit_sync that clears the fabric ends of both handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_config_crossing.transfer"]
to = ["u_core_regs.band_request", "u_core_regs.cfg_enable", "u_core_regs.cfg_floor", "u_core_regs.cfg_lambda"]
reason = "the transfer register is held from request to acknowledge and the core takes it only in the cycle that the synchronized request opens"

[[crossing]]
scheme = "qualified"
from = ["u_status_crossing.transfer"]
reason = "the transfer register is held from request to acknowledge and the fabric takes it only in the cycle that the synchronized request opens"

# as at a release of a block over 10,000 cells; the extra rules more than double the time of a whole run
[decks]
extra_rules = false
