include = "signoff/tic_engine.limits.toml"
design = "designs/tic_engine.json"
patience = 4

[files]
synth = "build/tic_engine/synth/tic_engine.v"
def = "build/tic_engine/final/tic_engine.def"
gds = "build/tic_engine/final/tic_engine.gds"

[[mode]]
name = "func"
sdc = ["constraints/tic_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tic_engine_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

# the stores of the top, whose units the bench runs around the engine
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# The partition's budgets: 40% of the period inside on each side, counted from
# the mean arrival at its registers, and 60% outside at the top. start and rst_n
# also enable the stores' clock gate at the clock's root: the top keeps 60% from
# the clock pin less the tree's insertion at slow (2.4 ns), 29% from the mean.
[[timing.port]]
name = "start"
modes = ["func"]
input_pct = [0.0, 29]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_pct = [0.0, 29]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 60]
output_pct = [0.0, 60]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "load_ready"
modes = ["func"]
output_pct = [0.0, 70]

# In the shift mode the tester's 40% ends at the top's ports, and the top's own
# gates and wires to the engine's pins take up to 10% more (rst_n 2.2 ns at slow).
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 50]
output_pct = [0.0, 50]
driver = "sg13g2_buf_4"
load_ff = 20

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; scan_out is tied low in the RTL"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the engine keeps the ports of the flat block's engine; test_mode selects the reset bypass in the top's reset synchronizer and reaches nothing inside the engine"
