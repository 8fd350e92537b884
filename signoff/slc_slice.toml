include = "signoff/slc_slice.limits.toml"
design = "design.json"

[files]
synth = "build/slc_slice/synth/slc_slice.v"
odb = "build/slc_slice/final/slc_slice.odb"
gds = "build/slc_slice/final/slc_slice.gds"

# outline at RTL freeze, 313.20 x 263.52 um
[[goal]]
figure = "die_width_um"
min = 313.19
max = 313.21

[[goal]]
figure = "die_height_um"
min = 263.51
max = 263.53

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram7_128x64"
model = ["model/fakeram7_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
# scan is added after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "flow/scan.tcl swaps every DFFHQN for SDFH with SE on scan_en and joins the clock gates' SE to scan_en; the chains are stitched after placement, so scan_in and scan_out are rewired there"

# register port crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.forward_q_reg", "u_reg_port.done_q_reg", "u_reg_port.main_up_reg", "u_reg_rst_sync.stage2_reg"]
reason = "the forwarded request, its completion, the clk half's up flag and the reg_clk half's reset each cross through sync_2ff"

[[crossing]]
scheme = "other"
from = ["cfg_write", "cfg_addr", "cfg_wdata"]
to = ["u_reg_port.access_write_reg", "u_reg_port.access_addr[*]_reg", "u_reg_port.access_wdata[*]_reg"]
reason = "the requester holds the fields while cfg_req is high, and the clk half loads them only once the forwarded request has passed u_forward_sync"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.read_hold[*]_reg"]
to = ["u_reg_port.cfg_rdata[*]_reg"]
reason = "read_hold is loaded before done rises and is not loaded again until the next forward, and cfg_rdata loads on the synchronized done"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
reason = "each reset asserts asynchronously and is released through reset_sync in its own domain"

# fields the RTL holds constant or leaves unread, as synthesized now
[[allow]]
what = "constant_output"
names = ["axi_arlen", "axi_awlen", "axi_arsize", "axi_awsize", "axi_arburst", "axi_awburst",
  "axi_wstrb", "axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]",
  "axi_araddr[5]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]",
  "axi_awaddr[4]", "axi_awaddr[5]", "axi_arprot[0]", "axi_arprot[2]", "axi_awprot[0]",
  "axi_awprot[2]"]
reason = "fixed by the AXI profile: two-beat INCR bursts of 32-byte beats, line-aligned addresses, all strobes set, and AxPROT[0] and AxPROT[2] at 0"

[[allow]]
what = "constant_output"
names = ["axi_awid[5]", "chi_txdat_flit[41]", "chi_txdat_flit[42]",
  "chi_txdat_flit[43]", "chi_txrsp_flit[34]", "chi_txrsp_flit[35]", "chi_txrsp_flit[36]",
  "chi_txsnp_flit[12]", "chi_txsnp_flit[13]", "chi_txsnp_flit[14]"]
reason = "AWID, DBID and the snoop TxnID carry a tracker entry index, which needs 5 of their bits at 32 entries"

[[allow]]
what = "constant_output"
names = ["axi_arid"]
reason = "every read uses ARID 0, so that read bursts return in order and never interleave"

[[allow]]
what = "unread_input"
names = ["axi_rid"]
reason = "every read uses ARID 0, so RID carries nothing the slice needs"

[[allow]]
what = "constant_output"
names = ["chi_txdat_flit[29]", "chi_txdat_flit[30]", "chi_txdat_flit[32]", "chi_txdat_flit[44]",
  "chi_txrsp_flit[23]", "chi_txrsp_flit[25]", "chi_txrsp_flit[26]", "chi_txrsp_flit[28]",
  "chi_txsnp_flit[19]"]
reason = "opcode and resp bits that every flit the slice sends has in common (CompData, DataID 0 or 2, Comp or CompDBIDResp with resp I or UC, SnpShared, SnpUnique or SnpCleanInvalid)"

[[allow]]
what = "unread_input"
names = ["axi_bid[5]", "axi_rid[5]", "axi_bresp[0]", "axi_rresp[0]"]
reason = "the ID bit above the tracker entry index, and the response bit that tells OKAY from EXOKAY"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[8]", "cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]",
  "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]",
  "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]",
  "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]",
  "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no register holds more than 8 written bits, and a counter is cleared by a write of any value"

[[allow]]
what = "unread_input"
names = ["chi_rxreq_flit[0]", "chi_rxreq_flit[1]", "chi_rxreq_flit[2]", "chi_rxreq_flit[3]",
  "chi_rxreq_flit[4]", "chi_rxreq_flit[5]", "chi_rxreq_flit[6]", "chi_rxrsp_flit[0]",
  "chi_rxrsp_flit[1]", "chi_rxrsp_flit[2]", "chi_rxrsp_flit[3]", "chi_rxrsp_flit[4]",
  "chi_rxrsp_flit[5]", "chi_rxrsp_flit[6]", "chi_rxdat_flit[0]", "chi_rxdat_flit[1]",
  "chi_rxdat_flit[2]", "chi_rxdat_flit[3]", "chi_rxdat_flit[4]", "chi_rxdat_flit[5]",
  "chi_rxdat_flit[6]"]
reason = "TgtID of an inbound flit, which the crosspoint has already routed to this slice"

[[allow]]
what = "unread_input"
names = ["chi_rxrsp_flit[29]",
  "chi_rxrsp_flit[30]", "chi_rxrsp_flit[31]", "chi_rxrsp_flit[32]", "chi_rxrsp_flit[33]",
  "chi_rxrsp_flit[34]", "chi_rxrsp_flit[35]", "chi_rxrsp_flit[36]", "chi_rxdat_flit[22]",
  "chi_rxdat_flit[23]", "chi_rxdat_flit[24]", "chi_rxdat_flit[25]", "chi_rxdat_flit[26]",
  "chi_rxdat_flit[27]", "chi_rxdat_flit[28]", "chi_rxdat_flit[36]", "chi_rxdat_flit[37]",
  "chi_rxdat_flit[38]", "chi_rxdat_flit[39]", "chi_rxdat_flit[40]", "chi_rxdat_flit[41]",
  "chi_rxdat_flit[42]", "chi_rxdat_flit[43]", "chi_rxdat_flit[44]"]
reason = "fields of inbound responses and data that the slice does not use (RSP DBID, DAT HomeNID, DBID and DataID[0])"
