# ----------------------------------------------------------------------
# tnr_1g2.toml: sign-off configuration of tnr_1g2, the 1.2 GHz grade
# ----------------------------------------------------------------------

include = "signoff/tnr_1g2.limits.toml"
design  = "designs/tnr_1g2.json"

# cfg_clk is divided from clk outside the block, with coinciding edges
related_clocks = [["clk", "cfg_clk"]]

[files]
synth = "build/tnr_1g2/synth/tnr.v"
def   = "build/tnr_1g2/pnr/6_final.def"
gds   = "build/tnr_1g2/pnr/6_final.gds"

# Seven-layer technology written by make tech, with the kit's cells
[platform]
lef = ["build/tech/tech_m7.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef"]

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

# The functional constraints of tnr at the period of this grade
[[mode]]
name = "func"
sdc  = ["constraints/tnr_func.sdc"]
vars = { CLOCK_PERIOD_PS = "833" }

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
             "+test=turn", "+test=cover", "+test=long_latency"]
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
# grid stage writes to build/tnr_1g2/pnr/bumps.toml. make signoff stops if these
# lines differ from that file.
[power]
sources.VDD = [["M7", 25.143, 44.000], ["M7", 25.143, 48.000], ["M7", 25.143, 52.000], ["M7", 25.143, 56.000], ["M7", 18.000, 44.000], ["M7", 18.000, 48.000], ["M7", 18.000, 52.000], ["M7", 18.000, 56.000], ["M7", 10.857, 44.000], ["M7", 10.857, 48.000], ["M7", 10.857, 52.000], ["M7", 10.857, 56.000], ["M7", 25.143, 94.000], ["M7", 25.143, 98.000], ["M7", 25.143, 102.000], ["M7", 25.143, 106.000], ["M7", 18.000, 94.000], ["M7", 18.000, 98.000], ["M7", 18.000, 102.000], ["M7", 18.000, 106.000], ["M7", 10.857, 94.000], ["M7", 10.857, 98.000], ["M7", 10.857, 102.000], ["M7", 10.857, 106.000], ["M7", 75.144, 44.000], ["M7", 75.144, 48.000], ["M7", 75.144, 52.000], ["M7", 75.144, 56.000], ["M7", 68.001, 44.000], ["M7", 68.001, 48.000], ["M7", 68.001, 52.000], ["M7", 68.001, 56.000], ["M7", 60.858, 44.000], ["M7", 60.858, 48.000], ["M7", 60.858, 52.000], ["M7", 60.858, 56.000], ["M7", 75.144, 94.000], ["M7", 75.144, 98.000], ["M7", 75.144, 102.000], ["M7", 75.144, 106.000], ["M7", 68.001, 94.000], ["M7", 68.001, 98.000], ["M7", 68.001, 102.000], ["M7", 68.001, 106.000], ["M7", 60.858, 94.000], ["M7", 60.858, 98.000], ["M7", 60.858, 102.000], ["M7", 60.858, 106.000], ["M7", 125.145, 44.000], ["M7", 125.145, 48.000], ["M7", 125.145, 52.000], ["M7", 125.145, 56.000], ["M7", 118.002, 44.000], ["M7", 118.002, 48.000], ["M7", 118.002, 52.000], ["M7", 118.002, 56.000], ["M7", 110.859, 44.000], ["M7", 110.859, 48.000], ["M7", 110.859, 52.000], ["M7", 110.859, 56.000], ["M7", 125.145, 94.000], ["M7", 125.145, 98.000], ["M7", 125.145, 102.000], ["M7", 125.145, 106.000], ["M7", 118.002, 94.000], ["M7", 118.002, 98.000], ["M7", 118.002, 102.000], ["M7", 118.002, 106.000], ["M7", 110.859, 94.000], ["M7", 110.859, 98.000], ["M7", 110.859, 102.000], ["M7", 110.859, 106.000], ["M7", 175.146, 44.000], ["M7", 175.146, 48.000], ["M7", 175.146, 52.000], ["M7", 175.146, 56.000], ["M7", 168.003, 44.000], ["M7", 168.003, 48.000], ["M7", 168.003, 52.000], ["M7", 168.003, 56.000], ["M7", 160.860, 44.000], ["M7", 160.860, 48.000], ["M7", 160.860, 52.000], ["M7", 160.860, 56.000]]
sources.VSS = [["M7", 50.143, 19.000], ["M7", 50.143, 23.000], ["M7", 50.143, 27.000], ["M7", 50.143, 31.000], ["M7", 43.000, 19.000], ["M7", 43.000, 23.000], ["M7", 43.000, 27.000], ["M7", 43.000, 31.000], ["M7", 35.857, 19.000], ["M7", 35.857, 23.000], ["M7", 35.857, 27.000], ["M7", 35.857, 31.000], ["M7", 50.143, 69.000], ["M7", 50.143, 73.000], ["M7", 50.143, 77.000], ["M7", 50.143, 81.000], ["M7", 43.000, 69.000], ["M7", 43.000, 73.000], ["M7", 43.000, 77.000], ["M7", 43.000, 81.000], ["M7", 35.857, 69.000], ["M7", 35.857, 73.000], ["M7", 35.857, 77.000], ["M7", 35.857, 81.000], ["M7", 50.143, 119.000], ["M7", 50.143, 123.000], ["M7", 50.143, 127.000], ["M7", 50.143, 131.000], ["M7", 43.000, 119.000], ["M7", 43.000, 123.000], ["M7", 43.000, 127.000], ["M7", 43.000, 131.000], ["M7", 35.857, 119.000], ["M7", 35.857, 123.000], ["M7", 35.857, 127.000], ["M7", 35.857, 131.000], ["M7", 100.144, 19.000], ["M7", 100.144, 23.000], ["M7", 100.144, 27.000], ["M7", 100.144, 31.000], ["M7", 93.001, 19.000], ["M7", 93.001, 23.000], ["M7", 93.001, 27.000], ["M7", 93.001, 31.000], ["M7", 85.858, 19.000], ["M7", 85.858, 23.000], ["M7", 85.858, 27.000], ["M7", 85.858, 31.000], ["M7", 100.144, 69.000], ["M7", 100.144, 73.000], ["M7", 100.144, 77.000], ["M7", 100.144, 81.000], ["M7", 93.001, 69.000], ["M7", 93.001, 73.000], ["M7", 93.001, 77.000], ["M7", 93.001, 81.000], ["M7", 85.858, 69.000], ["M7", 85.858, 73.000], ["M7", 85.858, 77.000], ["M7", 85.858, 81.000], ["M7", 100.144, 119.000], ["M7", 100.144, 123.000], ["M7", 100.144, 127.000], ["M7", 100.144, 131.000], ["M7", 93.001, 119.000], ["M7", 93.001, 123.000], ["M7", 93.001, 127.000], ["M7", 93.001, 131.000], ["M7", 85.858, 119.000], ["M7", 85.858, 123.000], ["M7", 85.858, 127.000], ["M7", 85.858, 131.000], ["M7", 150.145, 19.000], ["M7", 150.145, 23.000], ["M7", 150.145, 27.000], ["M7", 150.145, 31.000], ["M7", 143.002, 19.000], ["M7", 143.002, 23.000], ["M7", 143.002, 27.000], ["M7", 143.002, 31.000], ["M7", 135.859, 19.000], ["M7", 135.859, 23.000], ["M7", 135.859, 27.000], ["M7", 135.859, 31.000], ["M7", 200.146, 19.000], ["M7", 200.146, 23.000], ["M7", 200.146, 27.000], ["M7", 200.146, 31.000], ["M7", 193.003, 19.000], ["M7", 193.003, 23.000], ["M7", 193.003, 27.000], ["M7", 193.003, 31.000], ["M7", 185.860, 19.000], ["M7", 185.860, 23.000], ["M7", 185.860, 27.000], ["M7", 185.860, 31.000]]
