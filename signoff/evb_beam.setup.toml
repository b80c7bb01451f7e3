[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"

[[allow]]
what = "constant_output"
names = ["rec_data[38]", "rec_data[39]"]
reason = "the beam bits of a released record's channel are zero in the partition; the top writes the beam number there"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the top's reset synchronizer holds the test-mode bypass for every partition, so the partition has no use for the pin, which its interface keeps"

[[allow]]
what = "unread_input"
names = [
  "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]",
  "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]",
  "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]",
]
reason = "no partition register is wider than 16 bits but the 32-bit counters, which any write clears whatever its data"

[[allow]]
what = "unread_input"
names = [
  "det_data[35]", "det_data[36]", "det_data[37]", "det_data[38]", "det_data[39]", "det_data[99]",
  "det_data[100]", "det_data[101]", "det_data[102]", "det_data[103]", "det_data[163]", "det_data[164]",
  "det_data[165]", "det_data[166]", "det_data[167]", "det_data[227]", "det_data[228]", "det_data[229]",
  "det_data[230]", "det_data[231]", "det_data[291]", "det_data[292]", "det_data[293]", "det_data[294]",
  "det_data[295]", "det_data[355]", "det_data[356]", "det_data[357]", "det_data[358]", "det_data[359]",
  "det_data[419]", "det_data[420]", "det_data[421]", "det_data[422]", "det_data[423]", "det_data[483]",
  "det_data[484]", "det_data[485]", "det_data[486]", "det_data[487]",
]
reason = "the channel field of each detector record is overwritten with the input's detector number and a zero beam number"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in shift the top's reset synchronizer passes its pin straight through, so that scan controls every reset pin; in function and BIST rst_n comes from that synchronizer and is timed against clk"
