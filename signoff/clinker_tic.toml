include = "signoff/clinker_tic.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/clinker_tic.v"
def = "build/final/clinker_tic.def"
gds = "build/final/clinker_tic.gds"

[[mode]]
name = "func"
sdc = ["constraints/clinker_tic_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/clinker_tic_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 40]
output_pct = [0.0, 40]
driver = "sg13g2_buf_4"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; scan_out is tied low in the RTL"

[[crossing]]
scheme = "synchroniser"
from = ["u_landing_fifo.write_gray", "u_landing_fifo.read_gray_reg"]
reason = "Gray-coded landing buffer pointers, each through a two-stage tic_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx.drained"]
reason = "the receiver's drained flag, a level that rises two fe_clk edges after the last landing buffer write, through a two-stage tic_sync"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "fe_rst_n"]
modes = ["func"]
reason = "rst_n reaches the front end as a level through a two-stage tic_sync, and fe_rst_n reaches only the front end, through its own tic_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset is released through tic_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode passes the raw core reset to the flops for scan test"
