# Attention-backward engine, top level
include = "signoff/engine.limits.toml"
design = "designs/engine.json"
patience = 4

[vars]
tile_views = "build/tile"
engine_build = "build/engine"

[files]
synth = "$engine_build/1_synth.v"
odb = "$engine_build/6_final.odb"
gds = "$engine_build/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/engine_shift.sdc"]

# Memories of the kit, with the project's own simulation models
[[macro]]
name = "fakeram7_256x256"
model = ["rtl/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

# Compute tile, hardened once and placed eight times; its RTL stays in the design
# The tile's final views come from the routed tile; CI's early run points at the views of the placed
# tile with -D tile_views=build/tile/early
[[macro]]
name = "fab_tile"
lef = "$tile_views/fab_tile.lef"
gds = "build/tile/6_final.gds"
lib = { slow = "$tile_views/fab_tile_slow.lib", typical = "$tile_views/fab_tile_typ.lib", fast = "$tile_views/fab_tile_fast.lib" }

# Port bits that the interface gives and the logic does not need
[[allow]]
what = "constant_output"
names = ["sem_req_seq[14]", "sem_req_seq[15]"]
reason = "the 16-bit sequence number is the query block's number (6 bits) above the key block's (8 bits), so its top two bits are zero"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the register block takes a transfer on NONSEQ or SEQ, both with htrans[1] high; BUSY and IDLE differ from them in htrans[1] alone"

# Crossings between hclk and clk, and the asynchronous inputs (Plan, section "Clocks and resets")
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.start_request", "u_pass_ctrl.error_toggle", "u_pass_ctrl.fabric_enable_echo", "u_pass_ctrl.pass_active", "u_pass_ctrl.start_ack", "u_pass_ctrl.step_toggle", "u_reset_clk.g_port[3].port_q", "u_reset_hclk.port_enable"]
reason = "the start request and its acknowledge, the error and step toggles, the pass state and the port enables cross by two-flop synchronizers"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_reset_hclk.stage1"]
reason = "the fabric reset passes through the two-flop reset synchronizer of hclk"

[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_ahb_regs.phase_valid", "u_ahb_regs.error_second"]
reason = "the raw fabric reset clears the address-phase capture and the second cycle of an ERROR response at every hclk edge at which it is low, so that hreadyout is high and hresp OKAY through the bus reset; masters drive IDLE in reset, so the next state of both flops is 0 on either side of the release, and a flop caught by the assertion is cleared again at the next edge (bench +test=power_up_capture)"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_clk.stage1"]
reason = "the compute reset passes through the two-flop reset synchronizer of clk"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.reg_scale", "u_ahb_regs.reg_query_blocks", "u_ahb_regs.reg_key_blocks", "u_ahb_regs.reg_key_base"]
to = ["u_pass_ctrl.cfg_scale", "u_pass_ctrl.cfg_query_blocks", "u_pass_ctrl.cfg_key_blocks", "u_pass_ctrl.cfg_key_base"]
reason = "the configuration is held stable while the start request is high, and the compute side captures it behind a clock gate opened by the synchronized request"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_tile*.scan_in"]
modes = ["func"]
reason = "scan data reaches only the tiles' scan inputs, which feed scan flops' SI pins; functional mode holds scan_en low, so no scan input reaches a register's next state (make scan-cut-proof checks this structure)"

# Scan chains 32 to 39 of the top level are stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan flops replace its plain flops before placement and its eight chains are stitched after global placement; functional mode holds scan_en low"

# Bumps of the cluster above the engine: each rail on a 50 um square with the other rail at the centres,
# given as points along the M9 straps under each 16 um pad (written by flow/engine/bumps.tcl)
[power]
sources.VDD = [
  ["M9", 20.860, 19.667], ["M9", 20.860, 25.000], ["M9", 20.860, 30.333], ["M9", 20.860, 69.667],
  ["M9", 20.860, 75.000], ["M9", 20.860, 80.333], ["M9", 20.860, 119.667], ["M9", 20.860, 125.000],
  ["M9", 20.860, 130.333], ["M9", 20.860, 169.667], ["M9", 20.860, 175.000], ["M9", 20.860, 180.333],
  ["M9", 20.860, 219.667], ["M9", 20.860, 225.000], ["M9", 20.860, 230.333], ["M9", 20.860, 269.667],
  ["M9", 20.860, 275.000], ["M9", 20.860, 280.333], ["M9", 20.860, 319.667], ["M9", 20.860, 325.000],
  ["M9", 20.860, 330.333], ["M9", 20.860, 369.667], ["M9", 20.860, 375.000], ["M9", 20.860, 380.333],
  ["M9", 20.860, 419.667], ["M9", 20.860, 425.000], ["M9", 20.860, 430.333], ["M9", 70.860, 19.667],
  ["M9", 70.860, 25.000], ["M9", 70.860, 30.333], ["M9", 70.860, 69.667], ["M9", 70.860, 75.000],
  ["M9", 70.860, 80.333], ["M9", 70.860, 119.667], ["M9", 70.860, 125.000], ["M9", 70.860, 130.333],
  ["M9", 70.860, 169.667], ["M9", 70.860, 175.000], ["M9", 70.860, 180.333], ["M9", 70.860, 219.667],
  ["M9", 70.860, 225.000], ["M9", 70.860, 230.333], ["M9", 70.860, 269.667], ["M9", 70.860, 275.000],
  ["M9", 70.860, 280.333], ["M9", 70.860, 319.667], ["M9", 70.860, 325.000], ["M9", 70.860, 330.333],
  ["M9", 70.860, 369.667], ["M9", 70.860, 375.000], ["M9", 70.860, 380.333], ["M9", 70.860, 419.667],
  ["M9", 70.860, 425.000], ["M9", 70.860, 430.333], ["M9", 120.860, 19.667], ["M9", 120.860, 25.000],
  ["M9", 120.860, 30.333], ["M9", 120.860, 69.667], ["M9", 120.860, 75.000], ["M9", 120.860, 80.333],
  ["M9", 120.860, 119.667], ["M9", 120.860, 125.000], ["M9", 120.860, 130.333], ["M9", 120.860, 169.667],
  ["M9", 120.860, 175.000], ["M9", 120.860, 180.333], ["M9", 120.860, 219.667], ["M9", 120.860, 225.000],
  ["M9", 120.860, 230.333], ["M9", 120.860, 269.667], ["M9", 120.860, 275.000], ["M9", 120.860, 280.333],
  ["M9", 120.860, 319.667], ["M9", 120.860, 325.000], ["M9", 120.860, 330.333], ["M9", 120.860, 369.667],
  ["M9", 120.860, 375.000], ["M9", 120.860, 380.333], ["M9", 120.860, 419.667], ["M9", 120.860, 425.000],
  ["M9", 120.860, 430.333], ["M9", 170.860, 19.667], ["M9", 170.860, 25.000], ["M9", 170.860, 30.333],
  ["M9", 170.860, 69.667], ["M9", 170.860, 75.000], ["M9", 170.860, 80.333], ["M9", 170.860, 119.667],
  ["M9", 170.860, 125.000], ["M9", 170.860, 130.333], ["M9", 170.860, 169.667], ["M9", 170.860, 175.000],
  ["M9", 170.860, 180.333], ["M9", 170.860, 219.667], ["M9", 170.860, 225.000], ["M9", 170.860, 230.333],
  ["M9", 170.860, 269.667], ["M9", 170.860, 275.000], ["M9", 170.860, 280.333], ["M9", 170.860, 319.667],
  ["M9", 170.860, 325.000], ["M9", 170.860, 330.333], ["M9", 170.860, 369.667], ["M9", 170.860, 375.000],
  ["M9", 170.860, 380.333], ["M9", 170.860, 419.667], ["M9", 170.860, 425.000], ["M9", 170.860, 430.333],
  ["M9", 220.860, 19.667], ["M9", 220.860, 25.000], ["M9", 220.860, 30.333], ["M9", 220.860, 69.667],
  ["M9", 220.860, 75.000], ["M9", 220.860, 80.333], ["M9", 220.860, 119.667], ["M9", 220.860, 125.000],
  ["M9", 220.860, 130.333], ["M9", 220.860, 169.667], ["M9", 220.860, 175.000], ["M9", 220.860, 180.333],
  ["M9", 220.860, 219.667], ["M9", 220.860, 225.000], ["M9", 220.860, 230.333], ["M9", 220.860, 269.667],
  ["M9", 220.860, 275.000], ["M9", 220.860, 280.333], ["M9", 220.860, 319.667], ["M9", 220.860, 325.000],
  ["M9", 220.860, 330.333], ["M9", 220.860, 369.667], ["M9", 220.860, 375.000], ["M9", 220.860, 380.333],
  ["M9", 220.860, 419.667], ["M9", 220.860, 425.000], ["M9", 220.860, 430.333], ["M9", 270.860, 19.667],
  ["M9", 270.860, 25.000], ["M9", 270.860, 30.333], ["M9", 270.860, 69.667], ["M9", 270.860, 75.000],
  ["M9", 270.860, 80.333], ["M9", 270.860, 119.667], ["M9", 270.860, 125.000], ["M9", 270.860, 130.333],
  ["M9", 270.860, 169.667], ["M9", 270.860, 175.000], ["M9", 270.860, 180.333], ["M9", 270.860, 219.667],
  ["M9", 270.860, 225.000], ["M9", 270.860, 230.333], ["M9", 270.860, 269.667], ["M9", 270.860, 275.000],
  ["M9", 270.860, 280.333], ["M9", 270.860, 319.667], ["M9", 270.860, 325.000], ["M9", 270.860, 330.333],
  ["M9", 270.860, 369.667], ["M9", 270.860, 375.000], ["M9", 270.860, 380.333], ["M9", 270.860, 419.667],
  ["M9", 270.860, 425.000], ["M9", 270.860, 430.333], ["M9", 320.860, 19.667], ["M9", 320.860, 25.000],
  ["M9", 320.860, 30.333], ["M9", 320.860, 69.667], ["M9", 320.860, 75.000], ["M9", 320.860, 80.333],
  ["M9", 320.860, 119.667], ["M9", 320.860, 125.000], ["M9", 320.860, 130.333], ["M9", 320.860, 169.667],
  ["M9", 320.860, 175.000], ["M9", 320.860, 180.333], ["M9", 320.860, 219.667], ["M9", 320.860, 225.000],
  ["M9", 320.860, 230.333], ["M9", 320.860, 269.667], ["M9", 320.860, 275.000], ["M9", 320.860, 280.333],
  ["M9", 320.860, 319.667], ["M9", 320.860, 325.000], ["M9", 320.860, 330.333], ["M9", 320.860, 369.667],
  ["M9", 320.860, 375.000], ["M9", 320.860, 380.333], ["M9", 320.860, 419.667], ["M9", 320.860, 425.000],
  ["M9", 320.860, 430.333], ["M9", 370.860, 19.667], ["M9", 370.860, 25.000], ["M9", 370.860, 30.333],
  ["M9", 370.860, 69.667], ["M9", 370.860, 75.000], ["M9", 370.860, 80.333], ["M9", 370.860, 119.667],
  ["M9", 370.860, 125.000], ["M9", 370.860, 130.333], ["M9", 370.860, 169.667], ["M9", 370.860, 175.000],
  ["M9", 370.860, 180.333], ["M9", 370.860, 219.667], ["M9", 370.860, 225.000], ["M9", 370.860, 230.333],
  ["M9", 370.860, 269.667], ["M9", 370.860, 275.000], ["M9", 370.860, 280.333], ["M9", 370.860, 319.667],
  ["M9", 370.860, 325.000], ["M9", 370.860, 330.333], ["M9", 370.860, 369.667], ["M9", 370.860, 375.000],
  ["M9", 370.860, 380.333], ["M9", 370.860, 419.667], ["M9", 370.860, 425.000], ["M9", 370.860, 430.333],
  ["M9", 420.860, 19.667], ["M9", 420.860, 25.000], ["M9", 420.860, 30.333], ["M9", 420.860, 69.667],
  ["M9", 420.860, 75.000], ["M9", 420.860, 80.333], ["M9", 420.860, 119.667], ["M9", 420.860, 125.000],
  ["M9", 420.860, 130.333], ["M9", 420.860, 169.667], ["M9", 420.860, 175.000], ["M9", 420.860, 180.333],
  ["M9", 420.860, 219.667], ["M9", 420.860, 225.000], ["M9", 420.860, 230.333], ["M9", 420.860, 269.667],
  ["M9", 420.860, 275.000], ["M9", 420.860, 280.333], ["M9", 420.860, 319.667], ["M9", 420.860, 325.000],
  ["M9", 420.860, 330.333], ["M9", 420.860, 369.667], ["M9", 420.860, 375.000], ["M9", 420.860, 380.333],
  ["M9", 420.860, 419.667], ["M9", 420.860, 425.000], ["M9", 420.860, 430.333], ["M9", 470.860, 19.667],
  ["M9", 470.860, 25.000], ["M9", 470.860, 30.333], ["M9", 470.860, 69.667], ["M9", 470.860, 75.000],
  ["M9", 470.860, 80.333], ["M9", 470.860, 119.667], ["M9", 470.860, 125.000], ["M9", 470.860, 130.333],
  ["M9", 470.860, 169.667], ["M9", 470.860, 175.000], ["M9", 470.860, 180.333], ["M9", 470.860, 219.667],
  ["M9", 470.860, 225.000], ["M9", 470.860, 230.333], ["M9", 470.860, 269.667], ["M9", 470.860, 275.000],
  ["M9", 470.860, 280.333], ["M9", 470.860, 319.667], ["M9", 470.860, 325.000], ["M9", 470.860, 330.333],
  ["M9", 470.860, 369.667], ["M9", 470.860, 375.000], ["M9", 470.860, 380.333], ["M9", 470.860, 419.667],
  ["M9", 470.860, 425.000], ["M9", 470.860, 430.333], ["M9", 520.860, 19.667], ["M9", 520.860, 25.000],
  ["M9", 520.860, 30.333], ["M9", 520.860, 69.667], ["M9", 520.860, 75.000], ["M9", 520.860, 80.333],
  ["M9", 520.860, 119.667], ["M9", 520.860, 125.000], ["M9", 520.860, 130.333], ["M9", 520.860, 169.667],
  ["M9", 520.860, 175.000], ["M9", 520.860, 180.333], ["M9", 520.860, 219.667], ["M9", 520.860, 225.000],
  ["M9", 520.860, 230.333], ["M9", 520.860, 269.667], ["M9", 520.860, 275.000], ["M9", 520.860, 280.333],
  ["M9", 520.860, 319.667], ["M9", 520.860, 325.000], ["M9", 520.860, 330.333], ["M9", 520.860, 369.667],
  ["M9", 520.860, 375.000], ["M9", 520.860, 380.333], ["M9", 520.860, 419.667], ["M9", 520.860, 425.000],
  ["M9", 520.860, 430.333], ["M9", 570.860, 19.667], ["M9", 570.860, 25.000], ["M9", 570.860, 30.333],
  ["M9", 570.860, 69.667], ["M9", 570.860, 75.000], ["M9", 570.860, 80.333], ["M9", 570.860, 119.667],
  ["M9", 570.860, 125.000], ["M9", 570.860, 130.333], ["M9", 570.860, 169.667], ["M9", 570.860, 175.000],
  ["M9", 570.860, 180.333], ["M9", 570.860, 219.667], ["M9", 570.860, 225.000], ["M9", 570.860, 230.333],
  ["M9", 570.860, 269.667], ["M9", 570.860, 275.000], ["M9", 570.860, 280.333], ["M9", 570.860, 319.667],
  ["M9", 570.860, 325.000], ["M9", 570.860, 330.333], ["M9", 570.860, 369.667], ["M9", 570.860, 375.000],
  ["M9", 570.860, 380.333], ["M9", 570.860, 419.667], ["M9", 570.860, 425.000], ["M9", 570.860, 430.333],
  ["M9", 620.860, 19.667], ["M9", 620.860, 25.000], ["M9", 620.860, 30.333], ["M9", 620.860, 69.667],
  ["M9", 620.860, 75.000], ["M9", 620.860, 80.333], ["M9", 620.860, 119.667], ["M9", 620.860, 125.000],
  ["M9", 620.860, 130.333], ["M9", 620.860, 169.667], ["M9", 620.860, 175.000], ["M9", 620.860, 180.333],
  ["M9", 620.860, 219.667], ["M9", 620.860, 225.000], ["M9", 620.860, 230.333], ["M9", 620.860, 269.667],
  ["M9", 620.860, 275.000], ["M9", 620.860, 280.333], ["M9", 620.860, 319.667], ["M9", 620.860, 325.000],
  ["M9", 620.860, 330.333], ["M9", 620.860, 369.667], ["M9", 620.860, 375.000], ["M9", 620.860, 380.333],
  ["M9", 620.860, 419.667], ["M9", 620.860, 425.000], ["M9", 620.860, 430.333], ["M9", 670.860, 19.667],
  ["M9", 670.860, 25.000], ["M9", 670.860, 30.333], ["M9", 670.860, 69.667], ["M9", 670.860, 75.000],
  ["M9", 670.860, 80.333], ["M9", 670.860, 119.667], ["M9", 670.860, 125.000], ["M9", 670.860, 130.333],
  ["M9", 670.860, 169.667], ["M9", 670.860, 175.000], ["M9", 670.860, 180.333], ["M9", 670.860, 219.667],
  ["M9", 670.860, 225.000], ["M9", 670.860, 230.333], ["M9", 670.860, 269.667], ["M9", 670.860, 275.000],
  ["M9", 670.860, 280.333], ["M9", 670.860, 319.667], ["M9", 670.860, 325.000], ["M9", 670.860, 330.333],
  ["M9", 670.860, 369.667], ["M9", 670.860, 375.000], ["M9", 670.860, 380.333], ["M9", 670.860, 419.667],
  ["M9", 670.860, 425.000], ["M9", 670.860, 430.333], ["M9", 720.860, 19.667], ["M9", 720.860, 25.000],
  ["M9", 720.860, 30.333], ["M9", 720.860, 69.667], ["M9", 720.860, 75.000], ["M9", 720.860, 80.333],
  ["M9", 720.860, 119.667], ["M9", 720.860, 125.000], ["M9", 720.860, 130.333], ["M9", 720.860, 169.667],
  ["M9", 720.860, 175.000], ["M9", 720.860, 180.333], ["M9", 720.860, 219.667], ["M9", 720.860, 225.000],
  ["M9", 720.860, 230.333], ["M9", 720.860, 269.667], ["M9", 720.860, 275.000], ["M9", 720.860, 280.333],
  ["M9", 720.860, 319.667], ["M9", 720.860, 325.000], ["M9", 720.860, 330.333], ["M9", 720.860, 369.667],
  ["M9", 720.860, 375.000], ["M9", 720.860, 380.333], ["M9", 720.860, 419.667], ["M9", 720.860, 425.000],
  ["M9", 720.860, 430.333],
]
sources.VSS = [
  ["M9", 55.160, 44.667], ["M9", 55.160, 50.000], ["M9", 55.160, 55.333], ["M9", 55.160, 94.667],
  ["M9", 55.160, 100.000], ["M9", 55.160, 105.333], ["M9", 55.160, 144.667], ["M9", 55.160, 150.000],
  ["M9", 55.160, 155.333], ["M9", 55.160, 194.667], ["M9", 55.160, 200.000], ["M9", 55.160, 205.333],
  ["M9", 55.160, 244.667], ["M9", 55.160, 250.000], ["M9", 55.160, 255.333], ["M9", 55.160, 294.667],
  ["M9", 55.160, 300.000], ["M9", 55.160, 305.333], ["M9", 55.160, 344.667], ["M9", 55.160, 350.000],
  ["M9", 55.160, 355.333], ["M9", 55.160, 394.667], ["M9", 55.160, 400.000], ["M9", 55.160, 405.333],
  ["M9", 105.160, 44.667], ["M9", 105.160, 50.000], ["M9", 105.160, 55.333], ["M9", 105.160, 94.667],
  ["M9", 105.160, 100.000], ["M9", 105.160, 105.333], ["M9", 105.160, 144.667], ["M9", 105.160, 150.000],
  ["M9", 105.160, 155.333], ["M9", 105.160, 194.667], ["M9", 105.160, 200.000], ["M9", 105.160, 205.333],
  ["M9", 105.160, 244.667], ["M9", 105.160, 250.000], ["M9", 105.160, 255.333], ["M9", 105.160, 294.667],
  ["M9", 105.160, 300.000], ["M9", 105.160, 305.333], ["M9", 105.160, 344.667], ["M9", 105.160, 350.000],
  ["M9", 105.160, 355.333], ["M9", 105.160, 394.667], ["M9", 105.160, 400.000], ["M9", 105.160, 405.333],
  ["M9", 155.160, 44.667], ["M9", 155.160, 50.000], ["M9", 155.160, 55.333], ["M9", 155.160, 94.667],
  ["M9", 155.160, 100.000], ["M9", 155.160, 105.333], ["M9", 155.160, 144.667], ["M9", 155.160, 150.000],
  ["M9", 155.160, 155.333], ["M9", 155.160, 194.667], ["M9", 155.160, 200.000], ["M9", 155.160, 205.333],
  ["M9", 155.160, 244.667], ["M9", 155.160, 250.000], ["M9", 155.160, 255.333], ["M9", 155.160, 294.667],
  ["M9", 155.160, 300.000], ["M9", 155.160, 305.333], ["M9", 155.160, 344.667], ["M9", 155.160, 350.000],
  ["M9", 155.160, 355.333], ["M9", 155.160, 394.667], ["M9", 155.160, 400.000], ["M9", 155.160, 405.333],
  ["M9", 205.160, 44.667], ["M9", 205.160, 50.000], ["M9", 205.160, 55.333], ["M9", 205.160, 94.667],
  ["M9", 205.160, 100.000], ["M9", 205.160, 105.333], ["M9", 205.160, 144.667], ["M9", 205.160, 150.000],
  ["M9", 205.160, 155.333], ["M9", 205.160, 194.667], ["M9", 205.160, 200.000], ["M9", 205.160, 205.333],
  ["M9", 205.160, 244.667], ["M9", 205.160, 250.000], ["M9", 205.160, 255.333], ["M9", 205.160, 294.667],
  ["M9", 205.160, 300.000], ["M9", 205.160, 305.333], ["M9", 205.160, 344.667], ["M9", 205.160, 350.000],
  ["M9", 205.160, 355.333], ["M9", 205.160, 394.667], ["M9", 205.160, 400.000], ["M9", 205.160, 405.333],
  ["M9", 255.160, 44.667], ["M9", 255.160, 50.000], ["M9", 255.160, 55.333], ["M9", 255.160, 94.667],
  ["M9", 255.160, 100.000], ["M9", 255.160, 105.333], ["M9", 255.160, 144.667], ["M9", 255.160, 150.000],
  ["M9", 255.160, 155.333], ["M9", 255.160, 194.667], ["M9", 255.160, 200.000], ["M9", 255.160, 205.333],
  ["M9", 255.160, 244.667], ["M9", 255.160, 250.000], ["M9", 255.160, 255.333], ["M9", 255.160, 294.667],
  ["M9", 255.160, 300.000], ["M9", 255.160, 305.333], ["M9", 255.160, 344.667], ["M9", 255.160, 350.000],
  ["M9", 255.160, 355.333], ["M9", 255.160, 394.667], ["M9", 255.160, 400.000], ["M9", 255.160, 405.333],
  ["M9", 305.160, 44.667], ["M9", 305.160, 50.000], ["M9", 305.160, 55.333], ["M9", 305.160, 94.667],
  ["M9", 305.160, 100.000], ["M9", 305.160, 105.333], ["M9", 305.160, 144.667], ["M9", 305.160, 150.000],
  ["M9", 305.160, 155.333], ["M9", 305.160, 194.667], ["M9", 305.160, 200.000], ["M9", 305.160, 205.333],
  ["M9", 305.160, 244.667], ["M9", 305.160, 250.000], ["M9", 305.160, 255.333], ["M9", 305.160, 294.667],
  ["M9", 305.160, 300.000], ["M9", 305.160, 305.333], ["M9", 305.160, 344.667], ["M9", 305.160, 350.000],
  ["M9", 305.160, 355.333], ["M9", 305.160, 394.667], ["M9", 305.160, 400.000], ["M9", 305.160, 405.333],
  ["M9", 355.160, 44.667], ["M9", 355.160, 50.000], ["M9", 355.160, 55.333], ["M9", 355.160, 94.667],
  ["M9", 355.160, 100.000], ["M9", 355.160, 105.333], ["M9", 355.160, 144.667], ["M9", 355.160, 150.000],
  ["M9", 355.160, 155.333], ["M9", 355.160, 194.667], ["M9", 355.160, 200.000], ["M9", 355.160, 205.333],
  ["M9", 355.160, 244.667], ["M9", 355.160, 250.000], ["M9", 355.160, 255.333], ["M9", 355.160, 294.667],
  ["M9", 355.160, 300.000], ["M9", 355.160, 305.333], ["M9", 355.160, 344.667], ["M9", 355.160, 350.000],
  ["M9", 355.160, 355.333], ["M9", 355.160, 394.667], ["M9", 355.160, 400.000], ["M9", 355.160, 405.333],
  ["M9", 405.160, 44.667], ["M9", 405.160, 50.000], ["M9", 405.160, 55.333], ["M9", 405.160, 94.667],
  ["M9", 405.160, 100.000], ["M9", 405.160, 105.333], ["M9", 405.160, 144.667], ["M9", 405.160, 150.000],
  ["M9", 405.160, 155.333], ["M9", 405.160, 194.667], ["M9", 405.160, 200.000], ["M9", 405.160, 205.333],
  ["M9", 405.160, 244.667], ["M9", 405.160, 250.000], ["M9", 405.160, 255.333], ["M9", 405.160, 294.667],
  ["M9", 405.160, 300.000], ["M9", 405.160, 305.333], ["M9", 405.160, 344.667], ["M9", 405.160, 350.000],
  ["M9", 405.160, 355.333], ["M9", 405.160, 394.667], ["M9", 405.160, 400.000], ["M9", 405.160, 405.333],
  ["M9", 455.160, 44.667], ["M9", 455.160, 50.000], ["M9", 455.160, 55.333], ["M9", 455.160, 94.667],
  ["M9", 455.160, 100.000], ["M9", 455.160, 105.333], ["M9", 455.160, 144.667], ["M9", 455.160, 150.000],
  ["M9", 455.160, 155.333], ["M9", 455.160, 194.667], ["M9", 455.160, 200.000], ["M9", 455.160, 205.333],
  ["M9", 455.160, 244.667], ["M9", 455.160, 250.000], ["M9", 455.160, 255.333], ["M9", 455.160, 294.667],
  ["M9", 455.160, 300.000], ["M9", 455.160, 305.333], ["M9", 455.160, 344.667], ["M9", 455.160, 350.000],
  ["M9", 455.160, 355.333], ["M9", 455.160, 394.667], ["M9", 455.160, 400.000], ["M9", 455.160, 405.333],
  ["M9", 505.160, 44.667], ["M9", 505.160, 50.000], ["M9", 505.160, 55.333], ["M9", 505.160, 94.667],
  ["M9", 505.160, 100.000], ["M9", 505.160, 105.333], ["M9", 505.160, 144.667], ["M9", 505.160, 150.000],
  ["M9", 505.160, 155.333], ["M9", 505.160, 194.667], ["M9", 505.160, 200.000], ["M9", 505.160, 205.333],
  ["M9", 505.160, 244.667], ["M9", 505.160, 250.000], ["M9", 505.160, 255.333], ["M9", 505.160, 294.667],
  ["M9", 505.160, 300.000], ["M9", 505.160, 305.333], ["M9", 505.160, 344.667], ["M9", 505.160, 350.000],
  ["M9", 505.160, 355.333], ["M9", 505.160, 394.667], ["M9", 505.160, 400.000], ["M9", 505.160, 405.333],
  ["M9", 555.160, 44.667], ["M9", 555.160, 50.000], ["M9", 555.160, 55.333], ["M9", 555.160, 94.667],
  ["M9", 555.160, 100.000], ["M9", 555.160, 105.333], ["M9", 555.160, 144.667], ["M9", 555.160, 150.000],
  ["M9", 555.160, 155.333], ["M9", 555.160, 194.667], ["M9", 555.160, 200.000], ["M9", 555.160, 205.333],
  ["M9", 555.160, 244.667], ["M9", 555.160, 250.000], ["M9", 555.160, 255.333], ["M9", 555.160, 294.667],
  ["M9", 555.160, 300.000], ["M9", 555.160, 305.333], ["M9", 555.160, 344.667], ["M9", 555.160, 350.000],
  ["M9", 555.160, 355.333], ["M9", 555.160, 394.667], ["M9", 555.160, 400.000], ["M9", 555.160, 405.333],
  ["M9", 605.160, 44.667], ["M9", 605.160, 50.000], ["M9", 605.160, 55.333], ["M9", 605.160, 94.667],
  ["M9", 605.160, 100.000], ["M9", 605.160, 105.333], ["M9", 605.160, 144.667], ["M9", 605.160, 150.000],
  ["M9", 605.160, 155.333], ["M9", 605.160, 194.667], ["M9", 605.160, 200.000], ["M9", 605.160, 205.333],
  ["M9", 605.160, 244.667], ["M9", 605.160, 250.000], ["M9", 605.160, 255.333], ["M9", 605.160, 294.667],
  ["M9", 605.160, 300.000], ["M9", 605.160, 305.333], ["M9", 605.160, 344.667], ["M9", 605.160, 350.000],
  ["M9", 605.160, 355.333], ["M9", 605.160, 394.667], ["M9", 605.160, 400.000], ["M9", 605.160, 405.333],
  ["M9", 655.160, 44.667], ["M9", 655.160, 50.000], ["M9", 655.160, 55.333], ["M9", 655.160, 94.667],
  ["M9", 655.160, 100.000], ["M9", 655.160, 105.333], ["M9", 655.160, 144.667], ["M9", 655.160, 150.000],
  ["M9", 655.160, 155.333], ["M9", 655.160, 194.667], ["M9", 655.160, 200.000], ["M9", 655.160, 205.333],
  ["M9", 655.160, 244.667], ["M9", 655.160, 250.000], ["M9", 655.160, 255.333], ["M9", 655.160, 294.667],
  ["M9", 655.160, 300.000], ["M9", 655.160, 305.333], ["M9", 655.160, 344.667], ["M9", 655.160, 350.000],
  ["M9", 655.160, 355.333], ["M9", 655.160, 394.667], ["M9", 655.160, 400.000], ["M9", 655.160, 405.333],
  ["M9", 705.160, 44.667], ["M9", 705.160, 50.000], ["M9", 705.160, 55.333], ["M9", 705.160, 94.667],
  ["M9", 705.160, 100.000], ["M9", 705.160, 105.333], ["M9", 705.160, 144.667], ["M9", 705.160, 150.000],
  ["M9", 705.160, 155.333], ["M9", 705.160, 194.667], ["M9", 705.160, 200.000], ["M9", 705.160, 205.333],
  ["M9", 705.160, 244.667], ["M9", 705.160, 250.000], ["M9", 705.160, 255.333], ["M9", 705.160, 294.667],
  ["M9", 705.160, 300.000], ["M9", 705.160, 305.333], ["M9", 705.160, 344.667], ["M9", 705.160, 350.000],
  ["M9", 705.160, 355.333], ["M9", 705.160, 394.667], ["M9", 705.160, 400.000], ["M9", 705.160, 405.333],
]
