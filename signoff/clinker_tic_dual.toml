include = "signoff/clinker_tic_dual.limits.toml"
design = "designs/clinker_tic_dual.json"
patience = 4

[files]
synth = "build/clinker_tic_dual/synth/clinker_tic_dual.v"
def = "build/clinker_tic_dual/final/clinker_tic_dual.def"
gds = "build/clinker_tic_dual/final/clinker_tic_dual.gds"

[[mode]]
name = "func"
sdc = ["constraints/clinker_tic_dual_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/clinker_tic_dual_shift.sdc"]

[[macro]]
name = "tic_engine"
lef = "build/tic_engine/views/tic_engine.lef"
gds = "build/tic_engine/final/tic_engine.gds"
lib = { slow = "build/tic_engine/views/tic_engine_slow.lib", typical = "build/tic_engine/views/tic_engine_typ.lib", fast = "build/tic_engine/views/tic_engine_fast.lib" }
report = "build/signoff/tic_engine/report.json"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# the engine's stores, inside each tic_engine
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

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
reason = "the top's two chains are stitched after global placement and the engines' inside their own layouts; scan_out is tied low in the RTL"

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
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "in the functional mode scan_en is 0, and each scan_in reaches only the scan input of its chain's first flop, which then ignores it (make scan-functional-dual proves it on the layout's netlists); the functional constraints except its setup, and the shift mode times it on its chain's clock"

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
