include = "signoff/ksd_top.limits.toml"
design = "design.json"
patience = 4
related_clocks = [["clk", "axi_clk"]]

[vars]
slice_views = "build/ksd_slice/views"

[files]
synth = "build/ksd_top/1_synth.v"
odb = "build/ksd_top/6_final.odb"
gds = "build/ksd_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ksd_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ksd_top_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name = "ksd_slice"
lef = "$slice_views/ksd_slice.lef"
gds = "$slice_views/ksd_slice.gds"
lib = { slow = "$slice_views/ksd_slice_SS.lib", typical = "$slice_views/ksd_slice_TT.lib", fast = "$slice_views/ksd_slice_FF.lib" }

# Budgets that the specification leaves to the project: the scan ports, and every port in scan shift,
# where the functional ports keep their shares of the shift period
[[timing.port]]
name = "scan_in*"
modes = ["func", "shift"]
input_pct = [0, 40]

[[timing.port]]
name = "scan_out*"
modes = ["func", "shift"]
output_pct = [0, 40]

[[timing.port]]
name = "fill_*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "digit_*"
modes = ["shift"]
output_pct = [0, 40]

[[timing.port]]
name = "credit_*"
modes = ["shift"]
input_pct = [0, 45]

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "in scan shift test_mode bypasses the core reset synchronizer, and the tester holds both resets steady while it shifts"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released through the two-flop synchronizer on clk, and taken into the AXI domain by a two-flop synchronizer on axi_clk"

[[crossing]]
scheme = "synchroniser"
from = ["axi_rst_n"]
modes = ["func"]
reason = "AXI reset, synchronized for assertion and release by two plain flops on axi_clk"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after synthesis, except in the synchronizers, each slice chain gets two pipeline flops at the top, the chains are stitched after global placement, and the clock gates' test enables move to scan_en"

[power]
# Each slice as one macro: the slice's own sign-off run reads 136.8 mW (power_mw, slice-third-route)
macro_mw.ksd_slice = 136.8

# Bump feed points, as written by flow/ksd_top/bumps.tcl (make -f flow/top.mk top-bumps)
sources.VDD = [["M9", 19.000, 8.500], ["M9", 19.000, 16.500], ["M9", 12.600, 8.500], ["M9", 12.600, 16.500], ["M9", 6.200, 8.500], ["M9", 6.200, 16.500], ["M9", 70.200, 8.500], ["M9", 70.200, 16.500], ["M9", 63.800, 8.500], ["M9", 63.800, 16.500], ["M9", 57.400, 8.500], ["M9", 57.400, 16.500], ["M9", 115.000, 8.500], ["M9", 115.000, 16.500], ["M9", 108.600, 8.500], ["M9", 108.600, 16.500], ["M9", 166.200, 8.500], ["M9", 166.200, 16.500], ["M9", 159.800, 8.500], ["M9", 159.800, 16.500], ["M9", 217.400, 8.500], ["M9", 217.400, 16.500], ["M9", 211.000, 8.500], ["M9", 211.000, 16.500], ["M9", 204.600, 8.500], ["M9", 204.600, 16.500], ["M9", 268.600, 8.500], ["M9", 268.600, 16.500], ["M9", 262.200, 8.500], ["M9", 262.200, 16.500], ["M9", 255.800, 8.500], ["M9", 255.800, 16.500], ["M9", 319.800, 8.500], ["M9", 319.800, 16.500], ["M9", 313.400, 8.500], ["M9", 313.400, 16.500], ["M9", 307.000, 8.500], ["M9", 307.000, 16.500], ["M9", 364.600, 8.500], ["M9", 364.600, 16.500], ["M9", 358.200, 8.500], ["M9", 358.200, 16.500], ["M9", 415.800, 8.500], ["M9", 415.800, 16.500], ["M9", 409.400, 8.500], ["M9", 409.400, 16.500], ["M9", 467.000, 8.500], ["M9", 467.000, 16.500], ["M9", 460.600, 8.500], ["M9", 460.600, 16.500], ["M9", 518.200, 8.500], ["M9", 518.200, 16.500], ["M9", 511.800, 8.500], ["M9", 511.800, 16.500], ["M9", 505.400, 8.500], ["M9", 505.400, 16.500], ["M9", 569.400, 8.500], ["M9", 569.400, 16.500], ["M9", 563.000, 8.500], ["M9", 563.000, 16.500], ["M9", 556.600, 8.500], ["M9", 556.600, 16.500], ["M9", 614.200, 8.500], ["M9", 614.200, 16.500], ["M9", 607.800, 8.500], ["M9", 607.800, 16.500], ["M9", 665.400, 8.500], ["M9", 665.400, 16.500], ["M9", 659.000, 8.500], ["M9", 659.000, 16.500], ["M9", 716.600, 8.500], ["M9", 716.600, 16.500], ["M9", 710.200, 8.500], ["M9", 710.200, 16.500], ["M9", 767.800, 8.500], ["M9", 767.800, 16.500], ["M9", 761.400, 8.500], ["M9", 761.400, 16.500], ["M9", 755.000, 8.500], ["M9", 755.000, 16.500], ["M9", 819.000, 8.500], ["M9", 819.000, 16.500], ["M9", 812.600, 8.500], ["M9", 812.600, 16.500], ["M9", 806.200, 8.500], ["M9", 806.200, 16.500], ["M9", 870.200, 8.500], ["M9", 870.200, 16.500], ["M9", 863.800, 8.500], ["M9", 863.800, 16.500], ["M9", 857.400, 8.500], ["M9", 857.400, 16.500], ["M9", 915.000, 8.500], ["M9", 915.000, 16.500], ["M9", 908.600, 8.500], ["M9", 908.600, 16.500], ["M9", 966.200, 8.500], ["M9", 966.200, 16.500], ["M9", 959.800, 8.500], ["M9", 959.800, 16.500], ["M9", 1017.400, 8.500], ["M9", 1017.400, 16.500], ["M9", 1011.000, 8.500], ["M9", 1011.000, 16.500], ["M9", 1004.600, 8.500], ["M9", 1004.600, 16.500], ["M9", 1068.600, 8.500], ["M9", 1068.600, 16.500], ["M9", 1062.200, 8.500], ["M9", 1062.200, 16.500], ["M9", 1055.800, 8.500], ["M9", 1055.800, 16.500], ["M9", 1119.800, 8.500], ["M9", 1119.800, 16.500], ["M9", 1113.400, 8.500], ["M9", 1113.400, 16.500], ["M9", 1107.000, 8.500], ["M9", 1107.000, 16.500], ["M9", 19.000, 58.500], ["M9", 19.000, 66.500], ["M9", 12.600, 58.500], ["M9", 12.600, 66.500], ["M9", 6.200, 58.500], ["M9", 6.200, 66.500], ["M9", 70.200, 58.500], ["M9", 70.200, 66.500], ["M9", 63.800, 58.500], ["M9", 63.800, 66.500], ["M9", 57.400, 58.500], ["M9", 57.400, 66.500], ["M9", 115.000, 58.500], ["M9", 115.000, 66.500], ["M9", 108.600, 58.500], ["M9", 108.600, 66.500], ["M9", 166.200, 58.500], ["M9", 166.200, 66.500], ["M9", 159.800, 58.500], ["M9", 159.800, 66.500], ["M9", 217.400, 58.500], ["M9", 217.400, 66.500], ["M9", 211.000, 58.500], ["M9", 211.000, 66.500], ["M9", 204.600, 58.500], ["M9", 204.600, 66.500], ["M9", 268.600, 58.500], ["M9", 268.600, 66.500], ["M9", 262.200, 58.500], ["M9", 262.200, 66.500], ["M9", 255.800, 58.500], ["M9", 255.800, 66.500], ["M9", 319.800, 58.500], ["M9", 319.800, 66.500], ["M9", 313.400, 58.500], ["M9", 313.400, 66.500], ["M9", 307.000, 58.500], ["M9", 307.000, 66.500], ["M9", 364.600, 58.500], ["M9", 364.600, 66.500], ["M9", 358.200, 58.500], ["M9", 358.200, 66.500], ["M9", 415.800, 58.500], ["M9", 415.800, 66.500], ["M9", 409.400, 58.500], ["M9", 409.400, 66.500], ["M9", 467.000, 58.500], ["M9", 467.000, 66.500], ["M9", 460.600, 58.500], ["M9", 460.600, 66.500], ["M9", 518.200, 58.500], ["M9", 518.200, 66.500], ["M9", 511.800, 58.500], ["M9", 511.800, 66.500], ["M9", 505.400, 58.500], ["M9", 505.400, 66.500], ["M9", 569.400, 58.500], ["M9", 569.400, 66.500], ["M9", 563.000, 58.500], ["M9", 563.000, 66.500], ["M9", 556.600, 58.500], ["M9", 556.600, 66.500], ["M9", 614.200, 58.500], ["M9", 614.200, 66.500], ["M9", 607.800, 58.500], ["M9", 607.800, 66.500], ["M9", 665.400, 58.500], ["M9", 665.400, 66.500], ["M9", 659.000, 58.500], ["M9", 659.000, 66.500], ["M9", 716.600, 58.500], ["M9", 716.600, 66.500], ["M9", 710.200, 58.500], ["M9", 710.200, 66.500], ["M9", 767.800, 58.500], ["M9", 767.800, 66.500], ["M9", 761.400, 58.500], ["M9", 761.400, 66.500], ["M9", 755.000, 58.500], ["M9", 755.000, 66.500], ["M9", 819.000, 58.500], ["M9", 819.000, 66.500], ["M9", 812.600, 58.500], ["M9", 812.600, 66.500], ["M9", 806.200, 58.500], ["M9", 806.200, 66.500], ["M9", 870.200, 58.500], ["M9", 870.200, 66.500], ["M9", 863.800, 58.500], ["M9", 863.800, 66.500], ["M9", 857.400, 58.500], ["M9", 857.400, 66.500], ["M9", 915.000, 58.500], ["M9", 915.000, 66.500], ["M9", 908.600, 58.500], ["M9", 908.600, 66.500], ["M9", 966.200, 58.500], ["M9", 966.200, 66.500], ["M9", 959.800, 58.500], ["M9", 959.800, 66.500], ["M9", 1017.400, 58.500], ["M9", 1017.400, 66.500], ["M9", 1011.000, 58.500], ["M9", 1011.000, 66.500], ["M9", 1004.600, 58.500], ["M9", 1004.600, 66.500], ["M9", 1068.600, 58.500], ["M9", 1068.600, 66.500], ["M9", 1062.200, 58.500], ["M9", 1062.200, 66.500], ["M9", 1055.800, 58.500], ["M9", 1055.800, 66.500], ["M9", 1119.800, 58.500], ["M9", 1119.800, 66.500], ["M9", 1113.400, 58.500], ["M9", 1113.400, 66.500], ["M9", 1107.000, 58.500], ["M9", 1107.000, 66.500], ["M9", 19.000, 108.500], ["M9", 19.000, 116.500], ["M9", 12.600, 108.500], ["M9", 12.600, 116.500], ["M9", 6.200, 108.500], ["M9", 6.200, 116.500], ["M9", 70.200, 108.500], ["M9", 70.200, 116.500], ["M9", 63.800, 108.500], ["M9", 63.800, 116.500], ["M9", 57.400, 108.500], ["M9", 57.400, 116.500], ["M9", 115.000, 108.500], ["M9", 115.000, 116.500], ["M9", 108.600, 108.500], ["M9", 108.600, 116.500], ["M9", 166.200, 108.500], ["M9", 166.200, 116.500], ["M9", 159.800, 108.500], ["M9", 159.800, 116.500], ["M9", 217.400, 108.500], ["M9", 217.400, 116.500], ["M9", 211.000, 108.500], ["M9", 211.000, 116.500], ["M9", 204.600, 108.500], ["M9", 204.600, 116.500], ["M9", 268.600, 108.500], ["M9", 268.600, 116.500], ["M9", 262.200, 108.500], ["M9", 262.200, 116.500], ["M9", 255.800, 108.500], ["M9", 255.800, 116.500], ["M9", 319.800, 108.500], ["M9", 319.800, 116.500], ["M9", 313.400, 108.500], ["M9", 313.400, 116.500], ["M9", 307.000, 108.500], ["M9", 307.000, 116.500], ["M9", 364.600, 108.500], ["M9", 364.600, 116.500], ["M9", 358.200, 108.500], ["M9", 358.200, 116.500], ["M9", 415.800, 108.500], ["M9", 415.800, 116.500], ["M9", 409.400, 108.500], ["M9", 409.400, 116.500], ["M9", 467.000, 108.500], ["M9", 467.000, 116.500], ["M9", 460.600, 108.500], ["M9", 460.600, 116.500], ["M9", 518.200, 108.500], ["M9", 518.200, 116.500], ["M9", 511.800, 108.500], ["M9", 511.800, 116.500], ["M9", 505.400, 108.500], ["M9", 505.400, 116.500], ["M9", 569.400, 108.500], ["M9", 569.400, 116.500], ["M9", 563.000, 108.500], ["M9", 563.000, 116.500], ["M9", 556.600, 108.500], ["M9", 556.600, 116.500], ["M9", 614.200, 108.500], ["M9", 614.200, 116.500], ["M9", 607.800, 108.500], ["M9", 607.800, 116.500], ["M9", 665.400, 108.500], ["M9", 665.400, 116.500], ["M9", 659.000, 108.500], ["M9", 659.000, 116.500], ["M9", 716.600, 108.500], ["M9", 716.600, 116.500], ["M9", 710.200, 108.500], ["M9", 710.200, 116.500], ["M9", 767.800, 108.500], ["M9", 767.800, 116.500], ["M9", 761.400, 108.500], ["M9", 761.400, 116.500], ["M9", 755.000, 108.500], ["M9", 755.000, 116.500], ["M9", 819.000, 108.500], ["M9", 819.000, 116.500], ["M9", 812.600, 108.500], ["M9", 812.600, 116.500], ["M9", 806.200, 108.500], ["M9", 806.200, 116.500], ["M9", 870.200, 108.500], ["M9", 870.200, 116.500], ["M9", 863.800, 108.500], ["M9", 863.800, 116.500], ["M9", 857.400, 108.500], ["M9", 857.400, 116.500], ["M9", 915.000, 108.500], ["M9", 915.000, 116.500], ["M9", 908.600, 108.500], ["M9", 908.600, 116.500], ["M9", 966.200, 108.500], ["M9", 966.200, 116.500], ["M9", 959.800, 108.500], ["M9", 959.800, 116.500], ["M9", 1017.400, 108.500], ["M9", 1017.400, 116.500], ["M9", 1011.000, 108.500], ["M9", 1011.000, 116.500], ["M9", 1004.600, 108.500], ["M9", 1004.600, 116.500], ["M9", 1068.600, 108.500], ["M9", 1068.600, 116.500], ["M9", 1062.200, 108.500], ["M9", 1062.200, 116.500], ["M9", 1055.800, 108.500], ["M9", 1055.800, 116.500], ["M9", 1119.800, 108.500], ["M9", 1119.800, 116.500], ["M9", 1113.400, 108.500], ["M9", 1113.400, 116.500], ["M9", 1107.000, 108.500], ["M9", 1107.000, 116.500], ["M9", 19.000, 158.500], ["M9", 19.000, 166.500], ["M9", 12.600, 158.500], ["M9", 12.600, 166.500], ["M9", 6.200, 158.500], ["M9", 6.200, 166.500], ["M9", 70.200, 158.500], ["M9", 70.200, 166.500], ["M9", 63.800, 158.500], ["M9", 63.800, 166.500], ["M9", 57.400, 158.500], ["M9", 57.400, 166.500], ["M9", 115.000, 158.500], ["M9", 115.000, 166.500], ["M9", 108.600, 158.500], ["M9", 108.600, 166.500], ["M9", 166.200, 158.500], ["M9", 166.200, 166.500], ["M9", 159.800, 158.500], ["M9", 159.800, 166.500], ["M9", 217.400, 158.500], ["M9", 217.400, 166.500], ["M9", 211.000, 158.500], ["M9", 211.000, 166.500], ["M9", 204.600, 158.500], ["M9", 204.600, 166.500], ["M9", 19.000, 208.500], ["M9", 19.000, 216.500], ["M9", 12.600, 208.500], ["M9", 12.600, 216.500], ["M9", 6.200, 208.500], ["M9", 6.200, 216.500], ["M9", 70.200, 208.500], ["M9", 70.200, 216.500], ["M9", 63.800, 208.500], ["M9", 63.800, 216.500], ["M9", 57.400, 208.500], ["M9", 57.400, 216.500], ["M9", 115.000, 208.500], ["M9", 115.000, 216.500], ["M9", 108.600, 208.500], ["M9", 108.600, 216.500], ["M9", 166.200, 208.500], ["M9", 166.200, 216.500], ["M9", 159.800, 208.500], ["M9", 159.800, 216.500], ["M9", 217.400, 208.500], ["M9", 217.400, 216.500], ["M9", 211.000, 208.500], ["M9", 211.000, 216.500], ["M9", 204.600, 208.500], ["M9", 204.600, 216.500], ["M9", 19.000, 258.500], ["M9", 19.000, 266.500], ["M9", 12.600, 258.500], ["M9", 12.600, 266.500], ["M9", 6.200, 258.500], ["M9", 6.200, 266.500], ["M9", 70.200, 258.500], ["M9", 70.200, 266.500], ["M9", 63.800, 258.500], ["M9", 63.800, 266.500], ["M9", 57.400, 258.500], ["M9", 57.400, 266.500], ["M9", 115.000, 258.500], ["M9", 115.000, 266.500], ["M9", 108.600, 258.500], ["M9", 108.600, 266.500], ["M9", 166.200, 258.500], ["M9", 166.200, 266.500], ["M9", 159.800, 258.500], ["M9", 159.800, 266.500], ["M9", 217.400, 258.500], ["M9", 217.400, 266.500], ["M9", 211.000, 258.500], ["M9", 211.000, 266.500], ["M9", 204.600, 258.500], ["M9", 204.600, 266.500], ["M9", 19.000, 308.500], ["M9", 19.000, 316.500], ["M9", 12.600, 308.500], ["M9", 12.600, 316.500], ["M9", 6.200, 308.500], ["M9", 6.200, 316.500], ["M9", 70.200, 308.500], ["M9", 70.200, 316.500], ["M9", 63.800, 308.500], ["M9", 63.800, 316.500], ["M9", 57.400, 308.500], ["M9", 57.400, 316.500], ["M9", 115.000, 308.500], ["M9", 115.000, 316.500], ["M9", 108.600, 308.500], ["M9", 108.600, 316.500], ["M9", 166.200, 308.500], ["M9", 166.200, 316.500], ["M9", 159.800, 308.500], ["M9", 159.800, 316.500], ["M9", 217.400, 308.500], ["M9", 217.400, 316.500], ["M9", 211.000, 308.500], ["M9", 211.000, 316.500], ["M9", 204.600, 308.500], ["M9", 204.600, 316.500], ["M9", 19.000, 358.500], ["M9", 19.000, 366.500], ["M9", 12.600, 358.500], ["M9", 12.600, 366.500], ["M9", 6.200, 358.500], ["M9", 6.200, 366.500], ["M9", 70.200, 358.500], ["M9", 70.200, 366.500], ["M9", 63.800, 358.500], ["M9", 63.800, 366.500], ["M9", 57.400, 358.500], ["M9", 57.400, 366.500], ["M9", 115.000, 358.500], ["M9", 115.000, 366.500], ["M9", 108.600, 358.500], ["M9", 108.600, 366.500], ["M9", 166.200, 358.500], ["M9", 166.200, 366.500], ["M9", 159.800, 358.500], ["M9", 159.800, 366.500], ["M9", 217.400, 358.500], ["M9", 217.400, 366.500], ["M9", 211.000, 358.500], ["M9", 211.000, 366.500], ["M9", 204.600, 358.500], ["M9", 204.600, 366.500], ["M9", 19.000, 408.500], ["M9", 19.000, 416.500], ["M9", 12.600, 408.500], ["M9", 12.600, 416.500], ["M9", 6.200, 408.500], ["M9", 6.200, 416.500], ["M9", 70.200, 408.500], ["M9", 70.200, 416.500], ["M9", 63.800, 408.500], ["M9", 63.800, 416.500], ["M9", 57.400, 408.500], ["M9", 57.400, 416.500], ["M9", 115.000, 408.500], ["M9", 115.000, 416.500], ["M9", 108.600, 408.500], ["M9", 108.600, 416.500], ["M9", 166.200, 408.500], ["M9", 166.200, 416.500], ["M9", 159.800, 408.500], ["M9", 159.800, 416.500], ["M9", 217.400, 408.500], ["M9", 217.400, 416.500], ["M9", 211.000, 408.500], ["M9", 211.000, 416.500], ["M9", 204.600, 408.500], ["M9", 204.600, 416.500], ["M9", 19.000, 458.500], ["M9", 19.000, 466.500], ["M9", 12.600, 458.500], ["M9", 12.600, 466.500], ["M9", 6.200, 458.500], ["M9", 6.200, 466.500], ["M9", 70.200, 458.500], ["M9", 70.200, 466.500], ["M9", 63.800, 458.500], ["M9", 63.800, 466.500], ["M9", 57.400, 458.500], ["M9", 57.400, 466.500], ["M9", 115.000, 458.500], ["M9", 115.000, 466.500], ["M9", 108.600, 458.500], ["M9", 108.600, 466.500], ["M9", 166.200, 458.500], ["M9", 166.200, 466.500], ["M9", 159.800, 458.500], ["M9", 159.800, 466.500], ["M9", 217.400, 458.500], ["M9", 217.400, 466.500], ["M9", 211.000, 458.500], ["M9", 211.000, 466.500], ["M9", 204.600, 458.500], ["M9", 204.600, 466.500], ["M9", 19.000, 508.500], ["M9", 19.000, 516.500], ["M9", 12.600, 508.500], ["M9", 12.600, 516.500], ["M9", 6.200, 508.500], ["M9", 6.200, 516.500], ["M9", 70.200, 508.500], ["M9", 70.200, 516.500], ["M9", 63.800, 508.500], ["M9", 63.800, 516.500], ["M9", 57.400, 508.500], ["M9", 57.400, 516.500], ["M9", 115.000, 508.500], ["M9", 115.000, 516.500], ["M9", 108.600, 508.500], ["M9", 108.600, 516.500], ["M9", 166.200, 508.500], ["M9", 166.200, 516.500], ["M9", 159.800, 508.500], ["M9", 159.800, 516.500], ["M9", 217.400, 508.500], ["M9", 217.400, 516.500], ["M9", 211.000, 508.500], ["M9", 211.000, 516.500], ["M9", 204.600, 508.500], ["M9", 204.600, 516.500], ["M9", 19.000, 558.500], ["M9", 19.000, 566.500], ["M9", 12.600, 558.500], ["M9", 12.600, 566.500], ["M9", 6.200, 558.500], ["M9", 6.200, 566.500], ["M9", 70.200, 558.500], ["M9", 70.200, 566.500], ["M9", 63.800, 558.500], ["M9", 63.800, 566.500], ["M9", 57.400, 558.500], ["M9", 57.400, 566.500], ["M9", 115.000, 558.500], ["M9", 115.000, 566.500], ["M9", 108.600, 558.500], ["M9", 108.600, 566.500], ["M9", 166.200, 558.500], ["M9", 166.200, 566.500], ["M9", 159.800, 558.500], ["M9", 159.800, 566.500], ["M9", 217.400, 558.500], ["M9", 217.400, 566.500], ["M9", 211.000, 558.500], ["M9", 211.000, 566.500], ["M9", 204.600, 558.500], ["M9", 204.600, 566.500]]
sources.VSS = [["M9", 41.400, 33.500], ["M9", 41.400, 41.500], ["M9", 35.000, 33.500], ["M9", 35.000, 41.500], ["M9", 92.600, 33.500], ["M9", 92.600, 41.500], ["M9", 86.200, 33.500], ["M9", 86.200, 41.500], ["M9", 79.800, 33.500], ["M9", 79.800, 41.500], ["M9", 143.800, 33.500], ["M9", 143.800, 41.500], ["M9", 137.400, 33.500], ["M9", 137.400, 41.500], ["M9", 131.000, 33.500], ["M9", 131.000, 41.500], ["M9", 195.000, 33.500], ["M9", 195.000, 41.500], ["M9", 188.600, 33.500], ["M9", 188.600, 41.500], ["M9", 182.200, 33.500], ["M9", 182.200, 41.500], ["M9", 239.800, 33.500], ["M9", 239.800, 41.500], ["M9", 233.400, 33.500], ["M9", 233.400, 41.500], ["M9", 291.000, 33.500], ["M9", 291.000, 41.500], ["M9", 284.600, 33.500], ["M9", 284.600, 41.500], ["M9", 342.200, 33.500], ["M9", 342.200, 41.500], ["M9", 335.800, 33.500], ["M9", 335.800, 41.500], ["M9", 393.400, 33.500], ["M9", 393.400, 41.500], ["M9", 387.000, 33.500], ["M9", 387.000, 41.500], ["M9", 380.600, 33.500], ["M9", 380.600, 41.500], ["M9", 444.600, 33.500], ["M9", 444.600, 41.500], ["M9", 438.200, 33.500], ["M9", 438.200, 41.500], ["M9", 431.800, 33.500], ["M9", 431.800, 41.500], ["M9", 489.400, 33.500], ["M9", 489.400, 41.500], ["M9", 483.000, 33.500], ["M9", 483.000, 41.500], ["M9", 540.600, 33.500], ["M9", 540.600, 41.500], ["M9", 534.200, 33.500], ["M9", 534.200, 41.500], ["M9", 591.800, 33.500], ["M9", 591.800, 41.500], ["M9", 585.400, 33.500], ["M9", 585.400, 41.500], ["M9", 643.000, 33.500], ["M9", 643.000, 41.500], ["M9", 636.600, 33.500], ["M9", 636.600, 41.500], ["M9", 630.200, 33.500], ["M9", 630.200, 41.500], ["M9", 694.200, 33.500], ["M9", 694.200, 41.500], ["M9", 687.800, 33.500], ["M9", 687.800, 41.500], ["M9", 681.400, 33.500], ["M9", 681.400, 41.500], ["M9", 745.400, 33.500], ["M9", 745.400, 41.500], ["M9", 739.000, 33.500], ["M9", 739.000, 41.500], ["M9", 732.600, 33.500], ["M9", 732.600, 41.500], ["M9", 790.200, 33.500], ["M9", 790.200, 41.500], ["M9", 783.800, 33.500], ["M9", 783.800, 41.500], ["M9", 841.400, 33.500], ["M9", 841.400, 41.500], ["M9", 835.000, 33.500], ["M9", 835.000, 41.500], ["M9", 892.600, 33.500], ["M9", 892.600, 41.500], ["M9", 886.200, 33.500], ["M9", 886.200, 41.500], ["M9", 879.800, 33.500], ["M9", 879.800, 41.500], ["M9", 943.800, 33.500], ["M9", 943.800, 41.500], ["M9", 937.400, 33.500], ["M9", 937.400, 41.500], ["M9", 931.000, 33.500], ["M9", 931.000, 41.500], ["M9", 995.000, 33.500], ["M9", 995.000, 41.500], ["M9", 988.600, 33.500], ["M9", 988.600, 41.500], ["M9", 982.200, 33.500], ["M9", 982.200, 41.500], ["M9", 1039.800, 33.500], ["M9", 1039.800, 41.500], ["M9", 1033.400, 33.500], ["M9", 1033.400, 41.500], ["M9", 1091.000, 33.500], ["M9", 1091.000, 41.500], ["M9", 1084.600, 33.500], ["M9", 1084.600, 41.500], ["M9", 41.400, 83.500], ["M9", 41.400, 91.500], ["M9", 35.000, 83.500], ["M9", 35.000, 91.500], ["M9", 92.600, 83.500], ["M9", 92.600, 91.500], ["M9", 86.200, 83.500], ["M9", 86.200, 91.500], ["M9", 79.800, 83.500], ["M9", 79.800, 91.500], ["M9", 143.800, 83.500], ["M9", 143.800, 91.500], ["M9", 137.400, 83.500], ["M9", 137.400, 91.500], ["M9", 131.000, 83.500], ["M9", 131.000, 91.500], ["M9", 195.000, 83.500], ["M9", 195.000, 91.500], ["M9", 188.600, 83.500], ["M9", 188.600, 91.500], ["M9", 182.200, 83.500], ["M9", 182.200, 91.500], ["M9", 239.800, 83.500], ["M9", 239.800, 91.500], ["M9", 233.400, 83.500], ["M9", 233.400, 91.500], ["M9", 291.000, 83.500], ["M9", 291.000, 91.500], ["M9", 284.600, 83.500], ["M9", 284.600, 91.500], ["M9", 342.200, 83.500], ["M9", 342.200, 91.500], ["M9", 335.800, 83.500], ["M9", 335.800, 91.500], ["M9", 393.400, 83.500], ["M9", 393.400, 91.500], ["M9", 387.000, 83.500], ["M9", 387.000, 91.500], ["M9", 380.600, 83.500], ["M9", 380.600, 91.500], ["M9", 444.600, 83.500], ["M9", 444.600, 91.500], ["M9", 438.200, 83.500], ["M9", 438.200, 91.500], ["M9", 431.800, 83.500], ["M9", 431.800, 91.500], ["M9", 489.400, 83.500], ["M9", 489.400, 91.500], ["M9", 483.000, 83.500], ["M9", 483.000, 91.500], ["M9", 540.600, 83.500], ["M9", 540.600, 91.500], ["M9", 534.200, 83.500], ["M9", 534.200, 91.500], ["M9", 591.800, 83.500], ["M9", 591.800, 91.500], ["M9", 585.400, 83.500], ["M9", 585.400, 91.500], ["M9", 643.000, 83.500], ["M9", 643.000, 91.500], ["M9", 636.600, 83.500], ["M9", 636.600, 91.500], ["M9", 630.200, 83.500], ["M9", 630.200, 91.500], ["M9", 694.200, 83.500], ["M9", 694.200, 91.500], ["M9", 687.800, 83.500], ["M9", 687.800, 91.500], ["M9", 681.400, 83.500], ["M9", 681.400, 91.500], ["M9", 745.400, 83.500], ["M9", 745.400, 91.500], ["M9", 739.000, 83.500], ["M9", 739.000, 91.500], ["M9", 732.600, 83.500], ["M9", 732.600, 91.500], ["M9", 790.200, 83.500], ["M9", 790.200, 91.500], ["M9", 783.800, 83.500], ["M9", 783.800, 91.500], ["M9", 841.400, 83.500], ["M9", 841.400, 91.500], ["M9", 835.000, 83.500], ["M9", 835.000, 91.500], ["M9", 892.600, 83.500], ["M9", 892.600, 91.500], ["M9", 886.200, 83.500], ["M9", 886.200, 91.500], ["M9", 879.800, 83.500], ["M9", 879.800, 91.500], ["M9", 943.800, 83.500], ["M9", 943.800, 91.500], ["M9", 937.400, 83.500], ["M9", 937.400, 91.500], ["M9", 931.000, 83.500], ["M9", 931.000, 91.500], ["M9", 995.000, 83.500], ["M9", 995.000, 91.500], ["M9", 988.600, 83.500], ["M9", 988.600, 91.500], ["M9", 982.200, 83.500], ["M9", 982.200, 91.500], ["M9", 1039.800, 83.500], ["M9", 1039.800, 91.500], ["M9", 1033.400, 83.500], ["M9", 1033.400, 91.500], ["M9", 1091.000, 83.500], ["M9", 1091.000, 91.500], ["M9", 1084.600, 83.500], ["M9", 1084.600, 91.500], ["M9", 41.400, 133.500], ["M9", 41.400, 141.500], ["M9", 35.000, 133.500], ["M9", 35.000, 141.500], ["M9", 92.600, 133.500], ["M9", 92.600, 141.500], ["M9", 86.200, 133.500], ["M9", 86.200, 141.500], ["M9", 79.800, 133.500], ["M9", 79.800, 141.500], ["M9", 143.800, 133.500], ["M9", 143.800, 141.500], ["M9", 137.400, 133.500], ["M9", 137.400, 141.500], ["M9", 131.000, 133.500], ["M9", 131.000, 141.500], ["M9", 195.000, 133.500], ["M9", 195.000, 141.500], ["M9", 188.600, 133.500], ["M9", 188.600, 141.500], ["M9", 182.200, 133.500], ["M9", 182.200, 141.500], ["M9", 239.800, 133.500], ["M9", 239.800, 141.500], ["M9", 233.400, 133.500], ["M9", 233.400, 141.500], ["M9", 291.000, 133.500], ["M9", 291.000, 141.500], ["M9", 284.600, 133.500], ["M9", 284.600, 141.500], ["M9", 342.200, 133.500], ["M9", 342.200, 141.500], ["M9", 335.800, 133.500], ["M9", 335.800, 141.500], ["M9", 393.400, 133.500], ["M9", 393.400, 141.500], ["M9", 387.000, 133.500], ["M9", 387.000, 141.500], ["M9", 380.600, 133.500], ["M9", 380.600, 141.500], ["M9", 444.600, 133.500], ["M9", 444.600, 141.500], ["M9", 438.200, 133.500], ["M9", 438.200, 141.500], ["M9", 431.800, 133.500], ["M9", 431.800, 141.500], ["M9", 489.400, 133.500], ["M9", 489.400, 141.500], ["M9", 483.000, 133.500], ["M9", 483.000, 141.500], ["M9", 540.600, 133.500], ["M9", 540.600, 141.500], ["M9", 534.200, 133.500], ["M9", 534.200, 141.500], ["M9", 591.800, 133.500], ["M9", 591.800, 141.500], ["M9", 585.400, 133.500], ["M9", 585.400, 141.500], ["M9", 643.000, 133.500], ["M9", 643.000, 141.500], ["M9", 636.600, 133.500], ["M9", 636.600, 141.500], ["M9", 630.200, 133.500], ["M9", 630.200, 141.500], ["M9", 694.200, 133.500], ["M9", 694.200, 141.500], ["M9", 687.800, 133.500], ["M9", 687.800, 141.500], ["M9", 681.400, 133.500], ["M9", 681.400, 141.500], ["M9", 745.400, 133.500], ["M9", 745.400, 141.500], ["M9", 739.000, 133.500], ["M9", 739.000, 141.500], ["M9", 732.600, 133.500], ["M9", 732.600, 141.500], ["M9", 790.200, 133.500], ["M9", 790.200, 141.500], ["M9", 783.800, 133.500], ["M9", 783.800, 141.500], ["M9", 841.400, 133.500], ["M9", 841.400, 141.500], ["M9", 835.000, 133.500], ["M9", 835.000, 141.500], ["M9", 892.600, 133.500], ["M9", 892.600, 141.500], ["M9", 886.200, 133.500], ["M9", 886.200, 141.500], ["M9", 879.800, 133.500], ["M9", 879.800, 141.500], ["M9", 943.800, 133.500], ["M9", 943.800, 141.500], ["M9", 937.400, 133.500], ["M9", 937.400, 141.500], ["M9", 931.000, 133.500], ["M9", 931.000, 141.500], ["M9", 995.000, 133.500], ["M9", 995.000, 141.500], ["M9", 988.600, 133.500], ["M9", 988.600, 141.500], ["M9", 982.200, 133.500], ["M9", 982.200, 141.500], ["M9", 1039.800, 133.500], ["M9", 1039.800, 141.500], ["M9", 1033.400, 133.500], ["M9", 1033.400, 141.500], ["M9", 1091.000, 133.500], ["M9", 1091.000, 141.500], ["M9", 1084.600, 133.500], ["M9", 1084.600, 141.500], ["M9", 41.400, 183.500], ["M9", 41.400, 191.500], ["M9", 35.000, 183.500], ["M9", 35.000, 191.500], ["M9", 92.600, 183.500], ["M9", 92.600, 191.500], ["M9", 86.200, 183.500], ["M9", 86.200, 191.500], ["M9", 79.800, 183.500], ["M9", 79.800, 191.500], ["M9", 143.800, 183.500], ["M9", 143.800, 191.500], ["M9", 137.400, 183.500], ["M9", 137.400, 191.500], ["M9", 131.000, 183.500], ["M9", 131.000, 191.500], ["M9", 195.000, 183.500], ["M9", 195.000, 191.500], ["M9", 188.600, 183.500], ["M9", 188.600, 191.500], ["M9", 182.200, 183.500], ["M9", 182.200, 191.500], ["M9", 41.400, 233.500], ["M9", 41.400, 241.500], ["M9", 35.000, 233.500], ["M9", 35.000, 241.500], ["M9", 92.600, 233.500], ["M9", 92.600, 241.500], ["M9", 86.200, 233.500], ["M9", 86.200, 241.500], ["M9", 79.800, 233.500], ["M9", 79.800, 241.500], ["M9", 143.800, 233.500], ["M9", 143.800, 241.500], ["M9", 137.400, 233.500], ["M9", 137.400, 241.500], ["M9", 131.000, 233.500], ["M9", 131.000, 241.500], ["M9", 195.000, 233.500], ["M9", 195.000, 241.500], ["M9", 188.600, 233.500], ["M9", 188.600, 241.500], ["M9", 182.200, 233.500], ["M9", 182.200, 241.500], ["M9", 41.400, 283.500], ["M9", 41.400, 291.500], ["M9", 35.000, 283.500], ["M9", 35.000, 291.500], ["M9", 92.600, 283.500], ["M9", 92.600, 291.500], ["M9", 86.200, 283.500], ["M9", 86.200, 291.500], ["M9", 79.800, 283.500], ["M9", 79.800, 291.500], ["M9", 143.800, 283.500], ["M9", 143.800, 291.500], ["M9", 137.400, 283.500], ["M9", 137.400, 291.500], ["M9", 131.000, 283.500], ["M9", 131.000, 291.500], ["M9", 195.000, 283.500], ["M9", 195.000, 291.500], ["M9", 188.600, 283.500], ["M9", 188.600, 291.500], ["M9", 182.200, 283.500], ["M9", 182.200, 291.500], ["M9", 41.400, 333.500], ["M9", 41.400, 341.500], ["M9", 35.000, 333.500], ["M9", 35.000, 341.500], ["M9", 92.600, 333.500], ["M9", 92.600, 341.500], ["M9", 86.200, 333.500], ["M9", 86.200, 341.500], ["M9", 79.800, 333.500], ["M9", 79.800, 341.500], ["M9", 143.800, 333.500], ["M9", 143.800, 341.500], ["M9", 137.400, 333.500], ["M9", 137.400, 341.500], ["M9", 131.000, 333.500], ["M9", 131.000, 341.500], ["M9", 195.000, 333.500], ["M9", 195.000, 341.500], ["M9", 188.600, 333.500], ["M9", 188.600, 341.500], ["M9", 182.200, 333.500], ["M9", 182.200, 341.500], ["M9", 41.400, 383.500], ["M9", 41.400, 391.500], ["M9", 35.000, 383.500], ["M9", 35.000, 391.500], ["M9", 92.600, 383.500], ["M9", 92.600, 391.500], ["M9", 86.200, 383.500], ["M9", 86.200, 391.500], ["M9", 79.800, 383.500], ["M9", 79.800, 391.500], ["M9", 143.800, 383.500], ["M9", 143.800, 391.500], ["M9", 137.400, 383.500], ["M9", 137.400, 391.500], ["M9", 131.000, 383.500], ["M9", 131.000, 391.500], ["M9", 195.000, 383.500], ["M9", 195.000, 391.500], ["M9", 188.600, 383.500], ["M9", 188.600, 391.500], ["M9", 182.200, 383.500], ["M9", 182.200, 391.500], ["M9", 41.400, 433.500], ["M9", 41.400, 441.500], ["M9", 35.000, 433.500], ["M9", 35.000, 441.500], ["M9", 92.600, 433.500], ["M9", 92.600, 441.500], ["M9", 86.200, 433.500], ["M9", 86.200, 441.500], ["M9", 79.800, 433.500], ["M9", 79.800, 441.500], ["M9", 143.800, 433.500], ["M9", 143.800, 441.500], ["M9", 137.400, 433.500], ["M9", 137.400, 441.500], ["M9", 131.000, 433.500], ["M9", 131.000, 441.500], ["M9", 195.000, 433.500], ["M9", 195.000, 441.500], ["M9", 188.600, 433.500], ["M9", 188.600, 441.500], ["M9", 182.200, 433.500], ["M9", 182.200, 441.500], ["M9", 41.400, 483.500], ["M9", 41.400, 491.500], ["M9", 35.000, 483.500], ["M9", 35.000, 491.500], ["M9", 92.600, 483.500], ["M9", 92.600, 491.500], ["M9", 86.200, 483.500], ["M9", 86.200, 491.500], ["M9", 79.800, 483.500], ["M9", 79.800, 491.500], ["M9", 143.800, 483.500], ["M9", 143.800, 491.500], ["M9", 137.400, 483.500], ["M9", 137.400, 491.500], ["M9", 131.000, 483.500], ["M9", 131.000, 491.500], ["M9", 195.000, 483.500], ["M9", 195.000, 491.500], ["M9", 188.600, 483.500], ["M9", 188.600, 491.500], ["M9", 182.200, 483.500], ["M9", 182.200, 491.500], ["M9", 41.400, 533.500], ["M9", 41.400, 541.500], ["M9", 35.000, 533.500], ["M9", 35.000, 541.500], ["M9", 92.600, 533.500], ["M9", 92.600, 541.500], ["M9", 86.200, 533.500], ["M9", 86.200, 541.500], ["M9", 79.800, 533.500], ["M9", 79.800, 541.500], ["M9", 143.800, 533.500], ["M9", 143.800, 541.500], ["M9", 137.400, 533.500], ["M9", 137.400, 541.500], ["M9", 131.000, 533.500], ["M9", 131.000, 541.500], ["M9", 195.000, 533.500], ["M9", 195.000, 541.500], ["M9", 188.600, 533.500], ["M9", 188.600, 541.500], ["M9", 182.200, 533.500], ["M9", 182.200, 541.500], ["M9", 41.400, 583.500], ["M9", 41.400, 591.500], ["M9", 35.000, 583.500], ["M9", 35.000, 591.500], ["M9", 92.600, 583.500], ["M9", 92.600, 591.500], ["M9", 86.200, 583.500], ["M9", 86.200, 591.500], ["M9", 79.800, 583.500], ["M9", 79.800, 591.500], ["M9", 143.800, 583.500], ["M9", 143.800, 591.500], ["M9", 137.400, 583.500], ["M9", 137.400, 591.500], ["M9", 131.000, 583.500], ["M9", 131.000, 591.500], ["M9", 195.000, 583.500], ["M9", 195.000, 591.500], ["M9", 188.600, 583.500], ["M9", 188.600, 591.500], ["M9", 182.200, 583.500], ["M9", 182.200, 591.500]]

# Structure
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the block answers OKAY (0) or SLVERR (2) only, as the interface specification's AXI4-Lite port list says, so bit 0 of each response is always 0"
