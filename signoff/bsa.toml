include = "signoff/bsa.limits.toml"
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/bsa_func.sdc"]

[[mode]]
name = "acc_off"
sdc = ["constraints/bsa_acc_off.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/bsa_scan_shift.sdc"]

[files]
synth = "build/bsa/synth/bsa.v"
def = "build/bsa/flow/results/asap7/bsa/base/6_final.def"
gds = "build/bsa/flow/results/asap7/bsa/base/6_final.gds"

[[macro]]
name = "bsa_acc"
lef = "build/bsa_acc/views/bsa_acc.lef"
gds = "build/bsa_acc/flow/results/asap7/bsa_acc/base/6_final.gds"
lib = { slow = "build/bsa_acc/views/bsa_acc_slow.lib", typical = "build/bsa_acc/views/bsa_acc_typical.lib", fast = "build/bsa_acc/views/bsa_acc_fast.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib", typical = "build/views/fakeram_256x128_no_power.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib", typical = "build/views/fakeram7_64x256_no_power.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }

[[crossing]]
scheme = "synchroniser"
from = ["cfg_req"]
modes = ["func", "acc_off"]
reason = "the register port request is a level on cfg_clk and enters clk through u_cfg.u_request_sync"

[[crossing]]
scheme = "qualified"
from = ["cfg_we", "cfg_addr", "cfg_wdata"]
modes = ["func", "acc_off"]
reason = "the command is held while cfg_req is high and is captured only on the synchronised request"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.ack"]
modes = ["func", "acc_off"]
reason = "the acknowledge enters cfg_clk through u_cfg.u_ack_sync"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are made in the layout, after the floorplan and the first global placement"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[3]", "cfg_wdata[4]", "cfg_wdata[5]", "cfg_wdata[6]", "cfg_wdata[7]", "cfg_wdata[8]", "cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the only stored write fields are CONTROL bits 2 to 0, and the other writable registers are cleared by a write of any value (interface specification, section Register port)"

[[coverage.exclude]]
module = "bsa_dbuf"
text = ["value <= take_wr ? {up_fill_slot, up_fill_tag} : {up_send_slot_q, up_send_tag_q};", "if (!up_bypass_first) begin"]
reason = "bsa_transfer raises up_wr_send only with cd_write of a snoop entry, and CD beats of snoop entries always take the direct path to home_rsp, so up_wr_send is constant 0 and the send queue is never written from the fill register"

[[coverage.exclude]]
module = "bsa_tbuf"
text = ["if (SNOOP_MASK[i]) begin"]
reason = "only snoop entries reach the RESPOND phase (a victim entry retires or waits for CD or kept beats at its CR), so a general entry picked for home_rsp is always in ACK or WBDATA"

[[mutants.keep]]
module = "bsa_tag_bank"
reason = "Yosys writes the way update of the tag word (new_word[write_way[1:0] * WAY_BITS +: WAY_BITS]) as a part-select with a negative base, which Verilator reads as if the base were 0, so on that reading every tag write to ways 1 to 3 and 5 to 7 stores zeros and the bench fails with no mutant on"

# the sources below are written by flow/bumps.py from flow/floorplan.mk
[power]
sources.VDD = [["M9", 21.7, 180.3], ["M9", 21.7, 186.3], ["M9", 21.7, 192.3], ["M9", 29.7, 180.3], ["M9", 29.7, 186.3], ["M9", 29.7, 192.3], ["M9", 101.7, 180.3], ["M9", 101.7, 186.3], ["M9", 101.7, 192.3], ["M9", 109.7, 180.3], ["M9", 109.7, 186.3], ["M9", 109.7, 192.3], ["M9", 181.7, 180.3], ["M9", 181.7, 186.3], ["M9", 181.7, 192.3], ["M9", 189.7, 180.3], ["M9", 189.7, 186.3], ["M9", 189.7, 192.3]]
sources.VDDA = [["M9", 24.5, 20.3], ["M9", 24.5, 26.3], ["M9", 24.5, 32.3], ["M9", 32.5, 20.3], ["M9", 32.5, 26.3], ["M9", 32.5, 32.3], ["M9", 104.5, 20.3], ["M9", 104.5, 26.3], ["M9", 104.5, 32.3], ["M9", 112.5, 20.3], ["M9", 112.5, 26.3], ["M9", 112.5, 32.3], ["M9", 184.5, 20.3], ["M9", 184.5, 26.3], ["M9", 184.5, 32.3], ["M9", 192.5, 20.3], ["M9", 192.5, 26.3], ["M9", 192.5, 32.3], ["M9", 64.5, 60.3], ["M9", 64.5, 66.3], ["M9", 64.5, 72.3], ["M9", 72.5, 60.3], ["M9", 72.5, 66.3], ["M9", 72.5, 72.3], ["M9", 144.5, 60.3], ["M9", 144.5, 66.3], ["M9", 144.5, 72.3], ["M9", 152.5, 60.3], ["M9", 152.5, 66.3], ["M9", 152.5, 72.3], ["M9", 224.5, 60.3], ["M9", 224.5, 66.3], ["M9", 224.5, 72.3], ["M9", 232.5, 60.3], ["M9", 232.5, 66.3], ["M9", 232.5, 72.3], ["M9", 24.5, 100.3], ["M9", 24.5, 106.3], ["M9", 24.5, 112.3], ["M9", 32.5, 100.3], ["M9", 32.5, 106.3], ["M9", 32.5, 112.3], ["M9", 104.5, 100.3], ["M9", 104.5, 106.3], ["M9", 104.5, 112.3], ["M9", 112.5, 100.3], ["M9", 112.5, 106.3], ["M9", 112.5, 112.3], ["M9", 184.5, 100.3], ["M9", 184.5, 106.3], ["M9", 184.5, 112.3], ["M9", 192.5, 100.3], ["M9", 192.5, 106.3], ["M9", 192.5, 112.3], ["M9", 64.5, 140.3], ["M9", 64.5, 146.3], ["M9", 64.5, 152.3], ["M9", 72.5, 140.3], ["M9", 72.5, 146.3], ["M9", 72.5, 152.3], ["M9", 144.5, 140.3], ["M9", 144.5, 146.3], ["M9", 144.5, 152.3], ["M9", 152.5, 140.3], ["M9", 152.5, 146.3], ["M9", 152.5, 152.3], ["M9", 224.5, 140.3], ["M9", 224.5, 146.3], ["M9", 224.5, 152.3], ["M9", 232.5, 140.3], ["M9", 232.5, 146.3], ["M9", 232.5, 152.3]]
sources.VSS = [["M9", 67.1, 20.3], ["M9", 67.1, 26.3], ["M9", 67.1, 32.3], ["M9", 75.1, 20.3], ["M9", 75.1, 26.3], ["M9", 75.1, 32.3], ["M9", 147.1, 20.3], ["M9", 147.1, 26.3], ["M9", 147.1, 32.3], ["M9", 155.1, 20.3], ["M9", 155.1, 26.3], ["M9", 155.1, 32.3], ["M9", 227.1, 20.3], ["M9", 227.1, 26.3], ["M9", 227.1, 32.3], ["M9", 235.1, 20.3], ["M9", 235.1, 26.3], ["M9", 235.1, 32.3], ["M9", 27.1, 60.3], ["M9", 27.1, 66.3], ["M9", 27.1, 72.3], ["M9", 35.1, 60.3], ["M9", 35.1, 66.3], ["M9", 35.1, 72.3], ["M9", 107.1, 60.3], ["M9", 107.1, 66.3], ["M9", 107.1, 72.3], ["M9", 115.1, 60.3], ["M9", 115.1, 66.3], ["M9", 115.1, 72.3], ["M9", 187.1, 60.3], ["M9", 187.1, 66.3], ["M9", 187.1, 72.3], ["M9", 195.1, 60.3], ["M9", 195.1, 66.3], ["M9", 195.1, 72.3], ["M9", 67.1, 100.3], ["M9", 67.1, 106.3], ["M9", 67.1, 112.3], ["M9", 75.1, 100.3], ["M9", 75.1, 106.3], ["M9", 75.1, 112.3], ["M9", 147.1, 100.3], ["M9", 147.1, 106.3], ["M9", 147.1, 112.3], ["M9", 155.1, 100.3], ["M9", 155.1, 106.3], ["M9", 155.1, 112.3], ["M9", 227.1, 100.3], ["M9", 227.1, 106.3], ["M9", 227.1, 112.3], ["M9", 235.1, 100.3], ["M9", 235.1, 106.3], ["M9", 235.1, 112.3], ["M9", 27.1, 140.3], ["M9", 27.1, 146.3], ["M9", 27.1, 152.3], ["M9", 35.1, 140.3], ["M9", 35.1, 146.3], ["M9", 35.1, 152.3], ["M9", 107.1, 140.3], ["M9", 107.1, 146.3], ["M9", 107.1, 152.3], ["M9", 115.1, 140.3], ["M9", 115.1, 146.3], ["M9", 115.1, 152.3], ["M9", 187.1, 140.3], ["M9", 187.1, 146.3], ["M9", 187.1, 152.3], ["M9", 195.1, 140.3], ["M9", 195.1, 146.3], ["M9", 195.1, 152.3], ["M9", 67.1, 180.3], ["M9", 67.1, 186.3], ["M9", 67.1, 192.3], ["M9", 75.1, 180.3], ["M9", 75.1, 186.3], ["M9", 75.1, 192.3], ["M9", 147.1, 180.3], ["M9", 147.1, 186.3], ["M9", 147.1, 192.3], ["M9", 155.1, 180.3], ["M9", 155.1, 186.3], ["M9", 155.1, 192.3], ["M9", 227.1, 180.3], ["M9", 227.1, 186.3], ["M9", 227.1, 192.3], ["M9", 235.1, 180.3], ["M9", 235.1, 186.3], ["M9", 235.1, 192.3]]
