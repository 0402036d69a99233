# Clock-domain crossings and unread inputs

# Register bridge, reg_clk to clk
[[crossing]]
scheme = "synchroniser"
from = ["bridge.request_reg"]
to = ["bridge.request_sync.meta_reg"]
reason = "four-phase request level of the register bridge, taken into clk by the two-flop bridge.request_sync"

[[crossing]]
scheme = "qualified"
from = ["bridge.held_we_reg", "bridge.held_addr[*]_reg", "bridge.held_wdata[*]_reg"]
to = ["acc_we_reg", "acc_addr[*]_reg", "acc_wdata[*]_reg"]
reason = "held access word, loaded in reg_clk only when a new request starts and stable while bridge.request is up; the core copies it into acc_we, acc_addr and acc_wdata only on perform, which requires request_seen, the output of the bridge.request_sync synchronizer"

# Register bridge, clk to reg_clk
[[crossing]]
scheme = "synchroniser"
from = ["bridge.answer_reg"]
to = ["bridge.answer_sync.meta_reg"]
reason = "four-phase answer level of the register bridge, taken into reg_clk by the two-flop bridge.answer_sync"

[[crossing]]
scheme = "qualified"
from = ["bridge.answer_data[*]_reg"]
to = ["reg_rdata[*]_reg"]
reason = "read data, written at the access's acc_done in the same edge as the answer level rises and unchanged until the next access, which waits for the answer to fall; reg_rdata loads it only while answer_seen, the output of the bridge.answer_sync synchronizer, is high"

# MBIST, tck to clk
[[crossing]]
scheme = "synchroniser"
from = ["sequencer.start_sync.d_reg"]
to = ["sequencer.start_sync.meta_reg"]
reason = "MBIST_CTRL.start level, written by the TAP at Update-DR and taken into clk by the two-flop sequencer.start_sync"

# MBIST, clk to tck
[[crossing]]
scheme = "synchroniser"
from = ["mbist_busy_reg", "mbist_done_reg", "mbist_refused_reg"]
to = ["tap.busy_sync.meta_reg", "tap.done_sync.meta_reg", "tap.refused_sync.meta_reg"]
reason = "MBIST busy, done and refused levels of the sequencer, each taken into tck by its own two-flop synchronizer in the TAP (tap.busy_sync, tap.done_sync, tap.refused_sync)"

[[crossing]]
scheme = "qualified"
from = ["mbist_result[*]_reg"]
to = ["tap.result_fail[*]_reg"]
reason = "fail vector of a finished run, loaded by the sequencer in the edge that sets done and held while done stays set; the TAP copies it only on the rise of done_seen, the output of the tap.done_sync synchronizer, and clears the copy on the rise of busy_seen from tap.busy_sync"

# Core and register resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["core_reset.sample_reg"]
modes = ["func", "mbist"]
reason = "rst_n is sampled by the two-flop core_reset.sample and core_reset.sampled; every core flop is reset synchronously from core_reset.run behind them"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["register_reset.sample_reg"]
modes = ["func", "mbist"]
reason = "reg_rst_n is sampled by the two-flop register_reset.sample and register_reset.sampled; the bridge's reg_clk flops are reset synchronously from register_reset.run behind them"

# Reset bypass in scan capture and shift
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["capture", "shift"]
reason = "with test_mode set, hjp_reset_sync drives the core reset straight from the pin so that the tester controls it; rst_n is then a tester input that changes only between capture pulses and is held inactive while the chains shift, and its delay is bounded to one core period. Shift leaves scan_en free, so the reset's paths into the flops' D pins are searched in shift too"

[[crossing]]
scheme = "other"
from = ["reg_rst_n"]
modes = ["capture", "shift"]
reason = "with test_mode set, hjp_reset_sync drives the register-side reset of the bridge straight from the pin so that the tester controls it; reg_rst_n is then a tester input that changes only between capture pulses and is held inactive while the chains shift, and its delay is bounded to one core period. Shift leaves scan_en free, so the reset's paths into the flops' D pins are searched in shift too"

# TAP reset
[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 asynchronous TAP reset on the flops' reset pins, with no synchronizer; released with TMS high as the standard asks, every TAP flop but done_before takes its reset value again at the first tck edge, and done_before only loads done_seen for the edge detect of the next cycle"

# Ignored input bits
[[allow]]
what = "unread_input"
names = [
  "rsp_data[440]", "rsp_data[441]", "rsp_data[442]", "rsp_data[443]", "rsp_data[444]", "rsp_data[445]",
  "rsp_data[446]", "rsp_data[447]", "rsp_data[448]", "rsp_data[449]", "rsp_data[450]", "rsp_data[451]",
  "rsp_data[452]", "rsp_data[453]", "rsp_data[454]", "rsp_data[455]", "rsp_data[456]", "rsp_data[457]",
  "rsp_data[458]", "rsp_data[459]", "rsp_data[460]", "rsp_data[461]", "rsp_data[462]", "rsp_data[463]",
  "rsp_data[464]", "rsp_data[465]", "rsp_data[466]", "rsp_data[467]", "rsp_data[468]", "rsp_data[469]",
  "rsp_data[470]", "rsp_data[471]", "rsp_data[472]", "rsp_data[473]", "rsp_data[474]", "rsp_data[475]",
  "rsp_data[476]", "rsp_data[477]", "rsp_data[478]", "rsp_data[479]", "rsp_data[480]", "rsp_data[481]",
  "rsp_data[482]", "rsp_data[483]", "rsp_data[484]", "rsp_data[485]", "rsp_data[486]", "rsp_data[487]",
  "rsp_data[488]", "rsp_data[489]", "rsp_data[490]", "rsp_data[491]", "rsp_data[492]", "rsp_data[493]",
  "rsp_data[494]", "rsp_data[495]", "rsp_data[496]", "rsp_data[497]", "rsp_data[498]", "rsp_data[499]",
  "rsp_data[500]", "rsp_data[501]", "rsp_data[502]", "rsp_data[503]", "rsp_data[504]", "rsp_data[505]",
  "rsp_data[506]", "rsp_data[507]", "rsp_data[508]", "rsp_data[509]", "rsp_data[510]", "rsp_data[511]"
]
reason = "bucket line bits [511:440] are ignored (interface specification, Formats); hjp passes only rsp_data[439:0] to the response pipeline"

[[allow]]
what = "unread_input"
names = [
  "s_axis_tdata[96]", "s_axis_tdata[97]", "s_axis_tdata[98]", "s_axis_tdata[99]", "s_axis_tdata[100]", "s_axis_tdata[101]",
  "s_axis_tdata[102]", "s_axis_tdata[103]", "s_axis_tdata[104]", "s_axis_tdata[105]", "s_axis_tdata[106]", "s_axis_tdata[107]",
  "s_axis_tdata[108]", "s_axis_tdata[109]", "s_axis_tdata[110]", "s_axis_tdata[111]", "s_axis_tdata[112]", "s_axis_tdata[113]",
  "s_axis_tdata[114]", "s_axis_tdata[115]", "s_axis_tdata[116]", "s_axis_tdata[117]", "s_axis_tdata[118]", "s_axis_tdata[119]",
  "s_axis_tdata[120]", "s_axis_tdata[121]", "s_axis_tdata[122]", "s_axis_tdata[123]", "s_axis_tdata[124]", "s_axis_tdata[125]",
  "s_axis_tdata[126]", "s_axis_tdata[127]", "s_axis_tdata[224]", "s_axis_tdata[225]", "s_axis_tdata[226]", "s_axis_tdata[227]",
  "s_axis_tdata[228]", "s_axis_tdata[229]", "s_axis_tdata[230]", "s_axis_tdata[231]", "s_axis_tdata[232]", "s_axis_tdata[233]",
  "s_axis_tdata[234]", "s_axis_tdata[235]", "s_axis_tdata[236]", "s_axis_tdata[237]", "s_axis_tdata[238]", "s_axis_tdata[239]",
  "s_axis_tdata[240]", "s_axis_tdata[241]", "s_axis_tdata[242]", "s_axis_tdata[243]", "s_axis_tdata[244]", "s_axis_tdata[245]",
  "s_axis_tdata[246]", "s_axis_tdata[247]", "s_axis_tdata[248]", "s_axis_tdata[249]", "s_axis_tdata[250]", "s_axis_tdata[251]",
  "s_axis_tdata[252]", "s_axis_tdata[253]", "s_axis_tdata[254]", "s_axis_tdata[255]"
]
reason = "bits [128t+127:128t+96] of each ingest tuple are ignored (interface specification, Formats); hjp_ingest reads only the key and probe row ID, s_axis_tdata[95:0] and [223:128]"
