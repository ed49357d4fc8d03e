include = "signoff/uoc2.limits.toml"
design = "eco/design_b0.json"
patience = 3

# B0 has no synthesis of its own: its gate-level golden is A0's synthesized
# netlist with the ECO's cells added, so that it keeps A0's choices where the
# RTL leaves a value open
[files]
synth = "build/b0/golden/uoc2.v"
def = "build/b0/final.def"
gds = "build/b0/final.gds"

# B0 is A0's routed database with spare cells rewired
[frozen]
start = "build/pnr/final.def"
keep = ["placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
reason = "a metal-only stepping: signal wires and vias on M1 to M7 may change, the supply layers above them may not"

[[mode]]
name = "func"
sdc = ["constraints/uoc2_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/uoc2_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the layout scripts after the floorplan"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every AXI4-Lite response is OKAY: unmapped reads return 0 and writes to them are ignored"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[8]", "s_axi_wdata[9]", "s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "registers are word aligned and eight bits wide in byte 0, so address bits 1:0, data bits 31:8 and strobes 3:1 have no use"

# B0's new registers are spare flip-flops under their A0 instance names
[[retimed]]
registers = ["u_snoop.clear_set*", "u_snoop.sn_in_use", "u_regs.snoop_in_use", "u_lookup_in.turn1_held", "u_lookup_in.same_bank"]
reason = "B0 builds these registers from spare flip-flops of A0, which keep their spare names, and the row-set copies, sn_in_use, turn1_held and same_bank hold the register's complement, so neither name nor behaviour pairs them; what they feed is compared over random cycles, and make b0-equiv proves them with the mapping in build/b0/eco/names.txt"
