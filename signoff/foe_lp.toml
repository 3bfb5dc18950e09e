include = "signoff/foe.limits.toml"
design = "$lp/design.json"
patience = 4

[vars]
a0 = "build/flow"
lp = "build/lp"

# the clock-gated netlist is compared with the RTL, which it shares with A0
[files]
synth = "$lp/1_synth.v"
odb = "$lp/9_final.odb"
gds = "$lp/9_final.gds"

# bench runs beyond the twelve of design.json
[[extra_bench]]
top = "foe_tb"
files = ["tb/foe_tb.sv"]
plusargs = ["+test=apb_held", "+test=rx_free_ring", "+test=rx_line_rate_jobs", "+test=rx_small_fragments", "+test=rx_gap_fills",
            "+test=rx_non_ipv4_jobs", "+test=rx_job_handover", "+test=rx_job_fence",
            "+test=rx_fragment_frame_mix", "+test=rx_line_rate_pairs", "+test=rx_line_rate_pieces",
            "+test=rx_reaper_room", "+test=rx_reset_sweep", "+test=rx_gap_fill_sixes",
            "+test=rx_way_ages"]

# functional mode at 943 ps
[[mode]]
name = "func"
sdc = ["constraints/foe_func.sdc"]
vars = { CLK_PERIOD = "943" }

# scan shift at 100 MHz
[[mode]]
name = "shift"
sdc = ["constraints/foe_shift.sdc"]

[frozen]
start = "$a0/9_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "foe_lp takes B0's place on the chip, so its ports, pins, pin order and outline stay those of A0, which B0 keeps; its logic, clock tree and placement are its own"

# foe_lp targets
[[goal]]
figure = "period_ns"
max = 0.943

[[goal]]
figure = "bench_rx_gbps"
min = 271.0

[[goal]]
figure = "bench_tx_gbps"
min = 200.0

# the same workload and macro powers as B0 (138.5 mW)
[[goal]]
figure = "power_mw"
max = 120.0

# A0's hold margin at FF, so that fewer hold buffers give no margin away
[[goal]]
figure = "hold_slack_ns"
min = 0.0047

# macros
[[macro]]
name = "fakeram7_256x256"
model = ["rtl/sim/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/sim/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/sim/fakeram7_64x256.sv"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement, and with scan_en low every scan flop takes its functional input and every clock gate, whose test enable synthesis connects to scan_en, follows its bank's load enable"

# registers that synthesis moves, merges or removes, so that the comparison with the RTL pairs them
# over random runs and not by name; they are found in the registers item's unpaired lists
[[retimed]]
registers = ["u_rx_parser.s3_header", "u_rx_parser.s3_payload"]
reason = "the parser's adder stage reads s3_header and s3_payload two words at a time, so synthesis maps each array into rows of several words, and the flops take the names of rows and not of words"

[[retimed]]
registers = ["plink[24]", "plink[25]", "plink[26]", "plink[27]", "plink[28]", "plink[29]", "plink[30]", "plink[31]"]
reason = "the granule field of the parser's link write has the same next state and enable as chain_previous, so synthesis merges the two; they differ only before the first load, and the link queue takes the field only with plink_valid, which is reset and rises only in a cycle that loads it"

[[retimed]]
registers = [
  "u_rx_parser.info[3][31]", "u_rx_parser.info[2][31]", "u_rx_parser.info[1][31]",
  "u_rx_parser.info[0][31]", "u_segmenter.hdr_ip_end[1]", "u_segmenter.udp_position[1]",
  "u_segmenter.gen_header_length[1]", "u_segmenter.rec_header_length[1]", "u_segmenter.seq_header_length[1]",
  "u_segmenter.seq_shift[1]", "u_segmenter.slot_header_length[1]", "u_segmenter.align.shift[1]",
  "u_segmenter.stage_header_mask[29]", "u_segmenter.stage_header_mask[25]", "u_segmenter.stage_header_mask[21]",
  "u_segmenter.stage_header_mask[17]", "u_segmenter.stage_header_mask[13]", "u_segmenter.stage_header_mask[9]",
  "u_segmenter.stage_header_mask[5]", "u_segmenter.stage_header_mask[1]", "u_segmenter.align.fine[1]",
  "u_segmenter.align.coarse[310]", "u_segmenter.align.coarse[309]", "u_segmenter.align.coarse[308]",
  "u_segmenter.align.coarse[307]", "u_segmenter.align.coarse[306]", "u_segmenter.align.coarse[305]",
  "u_segmenter.align.coarse[304]", "u_segmenter.align.coarse[15]", "u_segmenter.align.coarse[14]",
  "u_segmenter.align.coarse[13]", "u_segmenter.align.coarse[12]", "u_segmenter.align.coarse[11]",
  "u_segmenter.align.coarse[10]", "u_segmenter.align.coarse[9]", "u_segmenter.align.coarse[8]",
  "u_segmenter.align.coarse[7]", "u_segmenter.align.coarse[6]", "u_segmenter.align.coarse[5]",
  "u_segmenter.align.coarse[4]", "u_segmenter.align.coarse[3]", "u_segmenter.align.coarse[2]",
  "u_segmenter.align.coarse[1]", "u_segmenter.align.coarse[0]", "u_segmenter.align.previous[15]",
  "u_segmenter.align.previous[14]", "u_segmenter.align.previous[13]", "u_segmenter.align.previous[12]",
  "u_segmenter.align.previous[11]", "u_segmenter.align.previous[10]", "u_segmenter.align.previous[9]",
  "u_segmenter.align.previous[8]", "u_segmenter.align.previous[7]", "u_segmenter.align.previous[6]",
  "u_segmenter.align.previous[5]", "u_segmenter.align.previous[4]", "u_segmenter.align.previous[3]",
  "u_segmenter.align.previous[2]", "u_segmenter.align.previous[1]", "u_segmenter.align.previous[0]",
  "u_segmenter.seq_shift[5]", "u_segmenter.align.shift[5]", "u_segmenter.align.coarse[311]",
]
reason = "synthesis removes the flops whose every loaded value has a constant bit (the IP header ends 14 plus a multiple of 4 bytes into the frame, so bit 1 of its end, of the UDP position, of the payload start in the info record and of the lengths and shifts made from them is constant), and with them the aligner bits that the constant shift bit leaves unread; the RTL's flops hold an unknown value only until their first load"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a chain passes from pclk flops to clk flops"

# reserved descriptor fields
[[allow]]
what = "constant_output"
names = [
  "dma_rx_tuser[19]", "dma_rx_tuser[20]", "dma_rx_tuser[21]", "dma_rx_tuser[22]", "dma_rx_tuser[23]", "dma_rx_tuser[24]",
  "dma_rx_tuser[25]", "dma_rx_tuser[26]", "dma_rx_tuser[27]", "dma_rx_tuser[28]", "dma_rx_tuser[29]", "dma_rx_tuser[30]",
  "dma_rx_tuser[31]", "dma_rx_tuser[57]", "dma_rx_tuser[58]",
  "dma_rx_tuser[59]", "dma_rx_tuser[60]", "dma_rx_tuser[61]", "dma_rx_tuser[62]", "dma_rx_tuser[63]", "dma_rx_tuser[96]",
  "dma_rx_tuser[97]", "dma_rx_tuser[98]", "dma_rx_tuser[99]", "dma_rx_tuser[100]", "dma_rx_tuser[101]", "dma_rx_tuser[102]",
  "dma_rx_tuser[103]", "dma_rx_tuser[104]", "dma_rx_tuser[105]", "dma_rx_tuser[106]", "dma_rx_tuser[107]", "dma_rx_tuser[108]",
  "dma_rx_tuser[109]", "dma_rx_tuser[110]", "dma_rx_tuser[111]", "dma_rx_tuser[112]", "dma_rx_tuser[113]", "dma_rx_tuser[114]",
  "dma_rx_tuser[115]", "dma_rx_tuser[116]", "dma_rx_tuser[117]", "dma_rx_tuser[118]", "dma_rx_tuser[119]", "dma_rx_tuser[120]",
  "dma_rx_tuser[121]", "dma_rx_tuser[122]", "dma_rx_tuser[123]", "dma_rx_tuser[124]", "dma_rx_tuser[125]", "dma_rx_tuser[126]",
  "dma_rx_tuser[127]",
]
reason = "reserved bits of the completion descriptor are 0, and the payload offset is a multiple of 8, so its three low bits are 0"

[[allow]]
what = "unread_input"
names = [
  "apb_paddr[0]", "apb_paddr[1]", "dma_tx_tuser[6]", "dma_tx_tuser[7]", "dma_tx_tuser[72]", "dma_tx_tuser[73]",
  "dma_tx_tuser[74]", "dma_tx_tuser[75]", "dma_tx_tuser[76]", "dma_tx_tuser[77]", "dma_tx_tuser[78]", "dma_tx_tuser[79]",
  "dma_tx_tuser[80]", "dma_tx_tuser[81]", "dma_tx_tuser[82]", "dma_tx_tuser[83]", "dma_tx_tuser[84]", "dma_tx_tuser[85]",
  "dma_tx_tuser[86]", "dma_tx_tuser[87]", "dma_tx_tuser[88]", "dma_tx_tuser[89]", "dma_tx_tuser[90]", "dma_tx_tuser[91]",
  "dma_tx_tuser[92]", "dma_tx_tuser[93]", "dma_tx_tuser[94]", "dma_tx_tuser[95]",
]
reason = "the APB address is word aligned, and bits [7:6] and [95:72] of the transmit descriptor are reserved"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.bridge.ack", "u_apb_regs.bridge.request"]
reason = "four-phase request and acknowledge between pclk and clk, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.bridge.hold_addr", "u_apb_regs.bridge.hold_write", "u_apb_regs.bridge.hold_wdata"]
reason = "the access is held while the request is high, and the core side loads it when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.bridge.response_rdata", "u_apb_regs.bridge.response_error"]
reason = "the response is held until the acknowledge falls again, and the APB side loads it when the synchronized acknowledge rises"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.*"]
modes = ["func"]
reason = "the core reset asserts at once at its clk synchronizer and is released through it, and every other register takes the core reset from that synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.hold"]
to = ["u_core_reset_pclk_sync.*"]
stages = 3
modes = ["func"]
reason = "the synchronized core reset sets the pclk copy at once, a single flop that feeds only the two-flop synchronizer through which the bridge takes both of its edges"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.bridge.core_reset_synchronizer.q"]
reason = "the bridge returns its synchronized copy of the core reset to clk through a two-flop synchronizer, and the core side arms the handshake only after that copy has risen and fallen"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "the APB reset asserts at once and is released through its synchronizer in pclk"

# code that no input reaches
[[coverage.exclude]]
module = "foe_flow_table"
text = ["tick_limit <= (timer_tick < 16'd64)"]
reason = "the register block already raises TIMER_TICK values below 64 to 64"

[[coverage.exclude]]
module = "foe_flow_table"
text = ["timeout_limit <= (timeout == 8'd0)"]
reason = "the register block already turns a TIMEOUT of 0 into 1"

[[coverage.exclude]]
module = "foe_readout"
text = ["rewrite_in.adjust = adjust_sum[16]"]
reason = "a delivery carries under 32,768 payload bytes and the offset adds at most 16,383 units, so the sum never reaches 65,536"

[[coverage.exclude]]
module = "foe_segmenter"
text = ["default: setup_state <= SETUP_IDLE"]
reason = "the setup state machine uses 9 of its 16 codes and no input leads to the others"

[[coverage.exclude]]
module = "foe_segmenter"
text = ["if (!base_pending) begin"]
reason = "the next datagram reaches SETUP_START only after the last header beat of the one before has left, when the generator is idle"

[[coverage.exclude]]
module = "foe_segmenter"
text = ["2'd1: header_lanes = slot_header_length > 7'd32"]
reason = "a template with IHL below 5 is rejected, so every frame header is at least 34 bytes"
