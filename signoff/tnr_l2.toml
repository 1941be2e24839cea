# ----------------------------------------------------------------------
# tnr_l2.toml: sign-off configuration of tnr_l2, two lanes
# ----------------------------------------------------------------------

include = "signoff/tnr_l2.limits.toml"
design  = "designs/tnr_l2.json"

# cfg_clk is divided from clk outside the block, with coinciding edges
related_clocks = [["clk", "cfg_clk"]]

[files]
synth = "build/tnr_l2/synth/tnr.v"
def   = "build/tnr_l2/pnr/6_final.def"
gds   = "build/tnr_l2/pnr/6_final.gds"

# Seven-layer technology written by make tech, with the kit's cells
[platform]
lef = ["build/tech/tech_m7.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef"]

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tnr_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tnr_shift.sdc"]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

# ----------------------------------------------------------------------
# Extra bench
# ----------------------------------------------------------------------

# Limit cases that the locked bench does not reach
[[extra_bench]]
top       = "tnr_extra_tb"
files     = ["tb/macros/fakeram7_128x64.sv", "tb/macros/fakeram_256x64.sv", "tb/tnr_tb_pkg.sv",
             "tb/tnr_tb_handshake.sv", "tb/tnr_tb_memory.sv", "tb/tnr_tb_link.sv",
             "tests/extra/tnr_extra_tb.sv"]
plusargs  = ["+test=inlier_edge", "+test=lite_back_to_back", "+test=write_ahead", "+test=read_hold",
             "+test=turn", "+test=cover"]
timescale = "1ns/1ps"

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace plain flops after the floorplan and are chained after global placement, and the test enables of the clock gates that synthesis infers move from a tie to scan_en"

# ----------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["m_axi_rd_araddr[0]", "m_axi_rd_araddr[1]", "m_axi_rd_araddr[2]", "m_axi_rd_araddr[3]"]
reason = "read bursts start on a 16-byte beat"

[[allow]]
what   = "constant_output"
names  = ["m_axi_rd_arlen[3]", "m_axi_rd_arlen[4]", "m_axi_rd_arlen[5]", "m_axi_rd_arlen[6]", "m_axi_rd_arlen[7]"]
reason = "a read burst is at most eight beats"

[[allow]]
what   = "constant_output"
names  = ["m_axi_wr_awaddr[0]", "m_axi_wr_awaddr[1]", "m_axi_wr_awaddr[2]",
          "m_axi_wr_awaddr[3]", "m_axi_wr_awaddr[4]", "m_axi_wr_awaddr[5]", "m_axi_wr_awlen"]
reason = "every write burst is four beats at a 64-byte aligned address"

[[allow]]
what   = "constant_output"
names  = [
  "m_axi_wr_wdata[10]", "m_axi_wr_wdata[11]", "m_axi_wr_wdata[12]", "m_axi_wr_wdata[13]",
  "m_axi_wr_wdata[14]", "m_axi_wr_wdata[15]", "m_axi_wr_wdata[26]", "m_axi_wr_wdata[27]",
  "m_axi_wr_wdata[28]", "m_axi_wr_wdata[29]", "m_axi_wr_wdata[30]", "m_axi_wr_wdata[31]",
  "m_axi_wr_wdata[42]", "m_axi_wr_wdata[43]", "m_axi_wr_wdata[44]", "m_axi_wr_wdata[45]",
  "m_axi_wr_wdata[46]", "m_axi_wr_wdata[47]", "m_axi_wr_wdata[58]", "m_axi_wr_wdata[59]",
  "m_axi_wr_wdata[60]", "m_axi_wr_wdata[61]", "m_axi_wr_wdata[62]", "m_axi_wr_wdata[63]",
  "m_axi_wr_wdata[74]", "m_axi_wr_wdata[75]", "m_axi_wr_wdata[76]", "m_axi_wr_wdata[77]",
  "m_axi_wr_wdata[78]", "m_axi_wr_wdata[79]", "m_axi_wr_wdata[90]", "m_axi_wr_wdata[91]",
  "m_axi_wr_wdata[92]", "m_axi_wr_wdata[93]", "m_axi_wr_wdata[94]", "m_axi_wr_wdata[95]",
  "m_axi_wr_wdata[106]", "m_axi_wr_wdata[107]", "m_axi_wr_wdata[108]", "m_axi_wr_wdata[109]",
  "m_axi_wr_wdata[110]", "m_axi_wr_wdata[111]", "m_axi_wr_wdata[122]", "m_axi_wr_wdata[123]",
  "m_axi_wr_wdata[124]", "m_axi_wr_wdata[125]", "m_axi_wr_wdata[126]", "m_axi_wr_wdata[127]",
]
reason = "bits 15:10 of each 16-bit sample container are written as zero"

[[allow]]
what   = "constant_output"
names  = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the register file answers OKAY or SLVERR only"

[[allow]]
what   = "unread_input"
names  = [
  "m_axi_rd_rdata[10]", "m_axi_rd_rdata[11]", "m_axi_rd_rdata[12]", "m_axi_rd_rdata[13]",
  "m_axi_rd_rdata[14]", "m_axi_rd_rdata[15]", "m_axi_rd_rdata[26]", "m_axi_rd_rdata[27]",
  "m_axi_rd_rdata[28]", "m_axi_rd_rdata[29]", "m_axi_rd_rdata[30]", "m_axi_rd_rdata[31]",
  "m_axi_rd_rdata[42]", "m_axi_rd_rdata[43]", "m_axi_rd_rdata[44]", "m_axi_rd_rdata[45]",
  "m_axi_rd_rdata[46]", "m_axi_rd_rdata[47]", "m_axi_rd_rdata[58]", "m_axi_rd_rdata[59]",
  "m_axi_rd_rdata[60]", "m_axi_rd_rdata[61]", "m_axi_rd_rdata[62]", "m_axi_rd_rdata[63]",
  "m_axi_rd_rdata[74]", "m_axi_rd_rdata[75]", "m_axi_rd_rdata[76]", "m_axi_rd_rdata[77]",
  "m_axi_rd_rdata[78]", "m_axi_rd_rdata[79]", "m_axi_rd_rdata[90]", "m_axi_rd_rdata[91]",
  "m_axi_rd_rdata[92]", "m_axi_rd_rdata[93]", "m_axi_rd_rdata[94]", "m_axi_rd_rdata[95]",
  "m_axi_rd_rdata[106]", "m_axi_rd_rdata[107]", "m_axi_rd_rdata[108]", "m_axi_rd_rdata[109]",
  "m_axi_rd_rdata[110]", "m_axi_rd_rdata[111]", "m_axi_rd_rdata[122]", "m_axi_rd_rdata[123]",
  "m_axi_rd_rdata[124]", "m_axi_rd_rdata[125]", "m_axi_rd_rdata[126]", "m_axi_rd_rdata[127]",
]
reason = "bits 15:10 of each 16-bit sample container are ignored"

[[allow]]
what   = "unread_input"
names  = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "registers are 32-bit words, so the byte offset is ignored"

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

# Feed points: the M7 landing shapes at the bump sites, which the power
# grid stage writes to build/tnr_l2/pnr/bumps.toml. make signoff stops if these
# lines differ from that file.
[power]
sources.VDD = [["M7", 57.144, 9.000], ["M7", 57.144, 13.000], ["M7", 57.144, 17.000], ["M7", 57.144, 21.000], ["M7", 50.001, 9.000], ["M7", 50.001, 13.000], ["M7", 50.001, 17.000], ["M7", 50.001, 21.000], ["M7", 42.858, 9.000], ["M7", 42.858, 13.000], ["M7", 42.858, 17.000], ["M7", 42.858, 21.000], ["M7", 57.144, 59.000], ["M7", 57.144, 63.000], ["M7", 57.144, 67.000], ["M7", 57.144, 71.000], ["M7", 50.001, 59.000], ["M7", 50.001, 63.000], ["M7", 50.001, 67.000], ["M7", 50.001, 71.000], ["M7", 42.858, 59.000], ["M7", 42.858, 63.000], ["M7", 42.858, 67.000], ["M7", 42.858, 71.000], ["M7", 57.144, 109.000], ["M7", 57.144, 113.000], ["M7", 57.144, 117.000], ["M7", 57.144, 121.000], ["M7", 50.001, 109.000], ["M7", 50.001, 113.000], ["M7", 50.001, 117.000], ["M7", 50.001, 121.000], ["M7", 42.858, 109.000], ["M7", 42.858, 113.000], ["M7", 42.858, 117.000], ["M7", 42.858, 121.000], ["M7", 107.145, 9.000], ["M7", 107.145, 13.000], ["M7", 107.145, 17.000], ["M7", 107.145, 21.000], ["M7", 100.002, 9.000], ["M7", 100.002, 13.000], ["M7", 100.002, 17.000], ["M7", 100.002, 21.000], ["M7", 92.859, 9.000], ["M7", 92.859, 13.000], ["M7", 92.859, 17.000], ["M7", 92.859, 21.000], ["M7", 107.145, 59.000], ["M7", 107.145, 63.000], ["M7", 107.145, 67.000], ["M7", 107.145, 71.000], ["M7", 100.002, 59.000], ["M7", 100.002, 63.000], ["M7", 100.002, 67.000], ["M7", 100.002, 71.000], ["M7", 92.859, 59.000], ["M7", 92.859, 63.000], ["M7", 92.859, 67.000], ["M7", 92.859, 71.000], ["M7", 107.145, 109.000], ["M7", 107.145, 113.000], ["M7", 107.145, 117.000], ["M7", 107.145, 121.000], ["M7", 100.002, 109.000], ["M7", 100.002, 113.000], ["M7", 100.002, 117.000], ["M7", 100.002, 121.000], ["M7", 92.859, 109.000], ["M7", 92.859, 113.000], ["M7", 92.859, 117.000], ["M7", 92.859, 121.000], ["M7", 157.146, 9.000], ["M7", 157.146, 13.000], ["M7", 157.146, 17.000], ["M7", 157.146, 21.000], ["M7", 150.003, 9.000], ["M7", 150.003, 13.000], ["M7", 150.003, 17.000], ["M7", 150.003, 21.000], ["M7", 142.860, 9.000], ["M7", 142.860, 13.000], ["M7", 142.860, 17.000], ["M7", 142.860, 21.000], ["M7", 157.146, 59.000], ["M7", 157.146, 63.000], ["M7", 157.146, 67.000], ["M7", 157.146, 71.000], ["M7", 150.003, 59.000], ["M7", 150.003, 63.000], ["M7", 150.003, 67.000], ["M7", 150.003, 71.000], ["M7", 142.860, 59.000], ["M7", 142.860, 63.000], ["M7", 142.860, 67.000], ["M7", 142.860, 71.000], ["M7", 207.147, 9.000], ["M7", 207.147, 13.000], ["M7", 207.147, 17.000], ["M7", 207.147, 21.000], ["M7", 200.004, 9.000], ["M7", 200.004, 13.000], ["M7", 200.004, 17.000], ["M7", 200.004, 21.000], ["M7", 192.861, 9.000], ["M7", 192.861, 13.000], ["M7", 192.861, 17.000], ["M7", 192.861, 21.000], ["M7", 207.147, 59.000], ["M7", 207.147, 63.000], ["M7", 207.147, 67.000], ["M7", 207.147, 71.000], ["M7", 200.004, 59.000], ["M7", 200.004, 63.000], ["M7", 200.004, 67.000], ["M7", 200.004, 71.000], ["M7", 192.861, 59.000], ["M7", 192.861, 63.000], ["M7", 192.861, 67.000], ["M7", 192.861, 71.000]]
sources.VSS = [["M7", 32.143, 34.000], ["M7", 32.143, 38.000], ["M7", 32.143, 42.000], ["M7", 32.143, 46.000], ["M7", 25.000, 34.000], ["M7", 25.000, 38.000], ["M7", 25.000, 42.000], ["M7", 25.000, 46.000], ["M7", 17.857, 34.000], ["M7", 17.857, 38.000], ["M7", 17.857, 42.000], ["M7", 17.857, 46.000], ["M7", 32.143, 84.000], ["M7", 32.143, 88.000], ["M7", 32.143, 92.000], ["M7", 32.143, 96.000], ["M7", 25.000, 84.000], ["M7", 25.000, 88.000], ["M7", 25.000, 92.000], ["M7", 25.000, 96.000], ["M7", 17.857, 84.000], ["M7", 17.857, 88.000], ["M7", 17.857, 92.000], ["M7", 17.857, 96.000], ["M7", 32.143, 134.000], ["M7", 32.143, 138.000], ["M7", 32.143, 142.000], ["M7", 25.000, 134.000], ["M7", 25.000, 138.000], ["M7", 25.000, 142.000], ["M7", 17.857, 134.000], ["M7", 17.857, 138.000], ["M7", 17.857, 142.000], ["M7", 82.144, 34.000], ["M7", 82.144, 38.000], ["M7", 82.144, 42.000], ["M7", 82.144, 46.000], ["M7", 75.001, 34.000], ["M7", 75.001, 38.000], ["M7", 75.001, 42.000], ["M7", 75.001, 46.000], ["M7", 67.858, 34.000], ["M7", 67.858, 38.000], ["M7", 67.858, 42.000], ["M7", 67.858, 46.000], ["M7", 82.144, 84.000], ["M7", 82.144, 88.000], ["M7", 82.144, 92.000], ["M7", 82.144, 96.000], ["M7", 75.001, 84.000], ["M7", 75.001, 88.000], ["M7", 75.001, 92.000], ["M7", 75.001, 96.000], ["M7", 67.858, 84.000], ["M7", 67.858, 88.000], ["M7", 67.858, 92.000], ["M7", 67.858, 96.000], ["M7", 82.144, 134.000], ["M7", 82.144, 138.000], ["M7", 82.144, 142.000], ["M7", 75.001, 134.000], ["M7", 75.001, 138.000], ["M7", 75.001, 142.000], ["M7", 67.858, 134.000], ["M7", 67.858, 138.000], ["M7", 67.858, 142.000], ["M7", 132.145, 34.000], ["M7", 132.145, 38.000], ["M7", 132.145, 42.000], ["M7", 132.145, 46.000], ["M7", 125.002, 34.000], ["M7", 125.002, 38.000], ["M7", 125.002, 42.000], ["M7", 125.002, 46.000], ["M7", 117.859, 34.000], ["M7", 117.859, 38.000], ["M7", 117.859, 42.000], ["M7", 117.859, 46.000], ["M7", 132.145, 84.000], ["M7", 132.145, 88.000], ["M7", 132.145, 92.000], ["M7", 132.145, 96.000], ["M7", 125.002, 84.000], ["M7", 125.002, 88.000], ["M7", 125.002, 92.000], ["M7", 125.002, 96.000], ["M7", 117.859, 84.000], ["M7", 117.859, 88.000], ["M7", 117.859, 92.000], ["M7", 117.859, 96.000], ["M7", 132.145, 134.000], ["M7", 132.145, 138.000], ["M7", 132.145, 142.000], ["M7", 125.002, 134.000], ["M7", 125.002, 138.000], ["M7", 125.002, 142.000], ["M7", 117.859, 134.000], ["M7", 117.859, 138.000], ["M7", 117.859, 142.000], ["M7", 182.146, 34.000], ["M7", 182.146, 38.000], ["M7", 182.146, 42.000], ["M7", 182.146, 46.000], ["M7", 175.003, 34.000], ["M7", 175.003, 38.000], ["M7", 175.003, 42.000], ["M7", 175.003, 46.000], ["M7", 167.860, 34.000], ["M7", 167.860, 38.000], ["M7", 167.860, 42.000], ["M7", 167.860, 46.000]]
