# ksd_top revision B: the ECO on the routed revision A database (eco/ksd_top_revb.tcl), with the
# revision B slice
include = "signoff/ksd_top.limits.toml"
design = "design.json"
patience = 4
related_clocks = [["clk", "axi_clk"]]

[vars]
slice_views = "build/ksd_slice_revb/views"
revision_a = "build/ksd_top"
revision_b = "build/ksd_top_revb"

[files]
synth = "$revision_b/1_synth.v"
odb = "$revision_b/6_final.odb"
gds = "$revision_b/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ksd_top_revb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ksd_top_revb_shift.sdc"]

# The fill pins move along the south edge in their order; every cell change is to data cells
[frozen]
start = "$revision_a/6_final.odb"
keep = ["ports", "clock_tree", "logic", "outline", "pin_order"]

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

# Revision B budgets: fill inputs 50% and digit outputs 55% of the period, in both modes
[[timing.port]]
name = "fill_*"
modes = ["func", "shift"]
input_pct = [0, 50]
output_pct = [0, 40]

[[timing.port]]
name = "digit_*"
modes = ["func", "shift"]
output_pct = [0, 55]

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
sources.VDD = [["M9", 9.400, 8.500], ["M9", 9.400, 16.500], ["M9", 60.600, 8.500], ["M9", 60.600, 16.500], ["M9", 111.800, 8.500], ["M9", 111.800, 16.500], ["M9", 163.000, 8.500], ["M9", 163.000, 16.500], ["M9", 214.200, 8.500], ["M9", 214.200, 16.500], ["M9", 265.400, 8.500], ["M9", 265.400, 16.500], ["M9", 316.600, 8.500], ["M9", 316.600, 16.500], ["M9", 367.800, 8.500], ["M9", 367.800, 16.500], ["M9", 355.000, 8.500], ["M9", 355.000, 16.500], ["M9", 419.000, 8.500], ["M9", 419.000, 16.500], ["M9", 406.200, 8.500], ["M9", 406.200, 16.500], ["M9", 470.200, 8.500], ["M9", 470.200, 16.500], ["M9", 457.400, 8.500], ["M9", 457.400, 16.500], ["M9", 508.600, 8.500], ["M9", 508.600, 16.500], ["M9", 559.800, 8.500], ["M9", 559.800, 16.500], ["M9", 611.000, 8.500], ["M9", 611.000, 16.500], ["M9", 662.200, 8.500], ["M9", 662.200, 16.500], ["M9", 713.400, 8.500], ["M9", 713.400, 16.500], ["M9", 764.600, 8.500], ["M9", 764.600, 16.500], ["M9", 815.800, 8.500], ["M9", 815.800, 16.500], ["M9", 867.000, 8.500], ["M9", 867.000, 16.500], ["M9", 918.200, 8.500], ["M9", 918.200, 16.500], ["M9", 905.400, 8.500], ["M9", 905.400, 16.500], ["M9", 969.400, 8.500], ["M9", 969.400, 16.500], ["M9", 956.600, 8.500], ["M9", 956.600, 16.500], ["M9", 1007.800, 8.500], ["M9", 1007.800, 16.500], ["M9", 1059.000, 8.500], ["M9", 1059.000, 16.500], ["M9", 1110.200, 8.500], ["M9", 1110.200, 16.500], ["M9", 9.400, 58.500], ["M9", 9.400, 66.500], ["M9", 60.600, 58.500], ["M9", 60.600, 66.500], ["M9", 111.800, 58.500], ["M9", 111.800, 66.500], ["M9", 163.000, 58.500], ["M9", 163.000, 66.500], ["M9", 214.200, 58.500], ["M9", 214.200, 66.500], ["M9", 265.400, 58.500], ["M9", 265.400, 66.500], ["M9", 316.600, 58.500], ["M9", 316.600, 66.500], ["M9", 367.800, 58.500], ["M9", 367.800, 66.500], ["M9", 355.000, 58.500], ["M9", 355.000, 66.500], ["M9", 419.000, 58.500], ["M9", 419.000, 66.500], ["M9", 406.200, 58.500], ["M9", 406.200, 66.500], ["M9", 470.200, 58.500], ["M9", 470.200, 66.500], ["M9", 457.400, 58.500], ["M9", 457.400, 66.500], ["M9", 508.600, 58.500], ["M9", 508.600, 66.500], ["M9", 559.800, 58.500], ["M9", 559.800, 66.500], ["M9", 611.000, 58.500], ["M9", 611.000, 66.500], ["M9", 662.200, 58.500], ["M9", 662.200, 66.500], ["M9", 713.400, 58.500], ["M9", 713.400, 66.500], ["M9", 764.600, 58.500], ["M9", 764.600, 66.500], ["M9", 815.800, 58.500], ["M9", 815.800, 66.500], ["M9", 867.000, 58.500], ["M9", 867.000, 66.500], ["M9", 918.200, 58.500], ["M9", 918.200, 66.500], ["M9", 905.400, 58.500], ["M9", 905.400, 66.500], ["M9", 969.400, 58.500], ["M9", 969.400, 66.500], ["M9", 956.600, 58.500], ["M9", 956.600, 66.500], ["M9", 1007.800, 58.500], ["M9", 1007.800, 66.500], ["M9", 1059.000, 58.500], ["M9", 1059.000, 66.500], ["M9", 1110.200, 58.500], ["M9", 1110.200, 66.500], ["M9", 9.400, 108.500], ["M9", 9.400, 116.500], ["M9", 60.600, 108.500], ["M9", 60.600, 116.500], ["M9", 111.800, 108.500], ["M9", 111.800, 116.500], ["M9", 163.000, 108.500], ["M9", 163.000, 116.500], ["M9", 214.200, 108.500], ["M9", 214.200, 116.500], ["M9", 265.400, 108.500], ["M9", 265.400, 116.500], ["M9", 316.600, 108.500], ["M9", 316.600, 116.500], ["M9", 367.800, 108.500], ["M9", 367.800, 116.500], ["M9", 355.000, 108.500], ["M9", 355.000, 116.500], ["M9", 419.000, 108.500], ["M9", 419.000, 116.500], ["M9", 406.200, 108.500], ["M9", 406.200, 116.500], ["M9", 470.200, 108.500], ["M9", 470.200, 116.500], ["M9", 457.400, 108.500], ["M9", 457.400, 116.500], ["M9", 508.600, 108.500], ["M9", 508.600, 116.500], ["M9", 559.800, 108.500], ["M9", 559.800, 116.500], ["M9", 611.000, 108.500], ["M9", 611.000, 116.500], ["M9", 662.200, 108.500], ["M9", 662.200, 116.500], ["M9", 713.400, 108.500], ["M9", 713.400, 116.500], ["M9", 764.600, 108.500], ["M9", 764.600, 116.500], ["M9", 815.800, 108.500], ["M9", 815.800, 116.500], ["M9", 867.000, 108.500], ["M9", 867.000, 116.500], ["M9", 918.200, 108.500], ["M9", 918.200, 116.500], ["M9", 905.400, 108.500], ["M9", 905.400, 116.500], ["M9", 969.400, 108.500], ["M9", 969.400, 116.500], ["M9", 956.600, 108.500], ["M9", 956.600, 116.500], ["M9", 1007.800, 108.500], ["M9", 1007.800, 116.500], ["M9", 1059.000, 108.500], ["M9", 1059.000, 116.500], ["M9", 1110.200, 108.500], ["M9", 1110.200, 116.500], ["M9", 9.400, 158.500], ["M9", 9.400, 166.500], ["M9", 60.600, 158.500], ["M9", 60.600, 166.500], ["M9", 111.800, 158.500], ["M9", 111.800, 166.500], ["M9", 163.000, 158.500], ["M9", 163.000, 166.500], ["M9", 214.200, 158.500], ["M9", 214.200, 166.500], ["M9", 9.400, 208.500], ["M9", 9.400, 216.500], ["M9", 60.600, 208.500], ["M9", 60.600, 216.500], ["M9", 111.800, 208.500], ["M9", 111.800, 216.500], ["M9", 163.000, 208.500], ["M9", 163.000, 216.500], ["M9", 214.200, 208.500], ["M9", 214.200, 216.500], ["M9", 9.400, 258.500], ["M9", 9.400, 266.500], ["M9", 60.600, 258.500], ["M9", 60.600, 266.500], ["M9", 111.800, 258.500], ["M9", 111.800, 266.500], ["M9", 163.000, 258.500], ["M9", 163.000, 266.500], ["M9", 214.200, 258.500], ["M9", 214.200, 266.500], ["M9", 9.400, 308.500], ["M9", 9.400, 316.500], ["M9", 60.600, 308.500], ["M9", 60.600, 316.500], ["M9", 111.800, 308.500], ["M9", 111.800, 316.500], ["M9", 163.000, 308.500], ["M9", 163.000, 316.500], ["M9", 214.200, 308.500], ["M9", 214.200, 316.500], ["M9", 9.400, 358.500], ["M9", 9.400, 366.500], ["M9", 60.600, 358.500], ["M9", 60.600, 366.500], ["M9", 111.800, 358.500], ["M9", 111.800, 366.500], ["M9", 163.000, 358.500], ["M9", 163.000, 366.500], ["M9", 214.200, 358.500], ["M9", 214.200, 366.500], ["M9", 9.400, 408.500], ["M9", 9.400, 416.500], ["M9", 60.600, 408.500], ["M9", 60.600, 416.500], ["M9", 111.800, 408.500], ["M9", 111.800, 416.500], ["M9", 163.000, 408.500], ["M9", 163.000, 416.500], ["M9", 214.200, 408.500], ["M9", 214.200, 416.500], ["M9", 9.400, 458.500], ["M9", 9.400, 466.500], ["M9", 60.600, 458.500], ["M9", 60.600, 466.500], ["M9", 111.800, 458.500], ["M9", 111.800, 466.500], ["M9", 163.000, 458.500], ["M9", 163.000, 466.500], ["M9", 214.200, 458.500], ["M9", 214.200, 466.500], ["M9", 9.400, 508.500], ["M9", 9.400, 516.500], ["M9", 60.600, 508.500], ["M9", 60.600, 516.500], ["M9", 111.800, 508.500], ["M9", 111.800, 516.500], ["M9", 163.000, 508.500], ["M9", 163.000, 516.500], ["M9", 214.200, 508.500], ["M9", 214.200, 516.500], ["M9", 9.400, 558.500], ["M9", 9.400, 566.500], ["M9", 60.600, 558.500], ["M9", 60.600, 566.500], ["M9", 111.800, 558.500], ["M9", 111.800, 566.500], ["M9", 163.000, 558.500], ["M9", 163.000, 566.500], ["M9", 214.200, 558.500], ["M9", 214.200, 566.500]]
sources.VSS = [["M9", 41.400, 33.500], ["M9", 41.400, 41.500], ["M9", 92.600, 33.500], ["M9", 92.600, 41.500], ["M9", 79.800, 33.500], ["M9", 79.800, 41.500], ["M9", 143.800, 33.500], ["M9", 143.800, 41.500], ["M9", 131.000, 33.500], ["M9", 131.000, 41.500], ["M9", 195.000, 33.500], ["M9", 195.000, 41.500], ["M9", 182.200, 33.500], ["M9", 182.200, 41.500], ["M9", 233.400, 33.500], ["M9", 233.400, 41.500], ["M9", 284.600, 33.500], ["M9", 284.600, 41.500], ["M9", 335.800, 33.500], ["M9", 335.800, 41.500], ["M9", 387.000, 33.500], ["M9", 387.000, 41.500], ["M9", 438.200, 33.500], ["M9", 438.200, 41.500], ["M9", 489.400, 33.500], ["M9", 489.400, 41.500], ["M9", 540.600, 33.500], ["M9", 540.600, 41.500], ["M9", 591.800, 33.500], ["M9", 591.800, 41.500], ["M9", 643.000, 33.500], ["M9", 643.000, 41.500], ["M9", 630.200, 33.500], ["M9", 630.200, 41.500], ["M9", 694.200, 33.500], ["M9", 694.200, 41.500], ["M9", 681.400, 33.500], ["M9", 681.400, 41.500], ["M9", 745.400, 33.500], ["M9", 745.400, 41.500], ["M9", 732.600, 33.500], ["M9", 732.600, 41.500], ["M9", 783.800, 33.500], ["M9", 783.800, 41.500], ["M9", 835.000, 33.500], ["M9", 835.000, 41.500], ["M9", 886.200, 33.500], ["M9", 886.200, 41.500], ["M9", 937.400, 33.500], ["M9", 937.400, 41.500], ["M9", 988.600, 33.500], ["M9", 988.600, 41.500], ["M9", 1039.800, 33.500], ["M9", 1039.800, 41.500], ["M9", 1091.000, 33.500], ["M9", 1091.000, 41.500], ["M9", 41.400, 83.500], ["M9", 41.400, 91.500], ["M9", 92.600, 83.500], ["M9", 92.600, 91.500], ["M9", 79.800, 83.500], ["M9", 79.800, 91.500], ["M9", 143.800, 83.500], ["M9", 143.800, 91.500], ["M9", 131.000, 83.500], ["M9", 131.000, 91.500], ["M9", 195.000, 83.500], ["M9", 195.000, 91.500], ["M9", 182.200, 83.500], ["M9", 182.200, 91.500], ["M9", 233.400, 83.500], ["M9", 233.400, 91.500], ["M9", 284.600, 83.500], ["M9", 284.600, 91.500], ["M9", 335.800, 83.500], ["M9", 335.800, 91.500], ["M9", 387.000, 83.500], ["M9", 387.000, 91.500], ["M9", 438.200, 83.500], ["M9", 438.200, 91.500], ["M9", 489.400, 83.500], ["M9", 489.400, 91.500], ["M9", 540.600, 83.500], ["M9", 540.600, 91.500], ["M9", 591.800, 83.500], ["M9", 591.800, 91.500], ["M9", 643.000, 83.500], ["M9", 643.000, 91.500], ["M9", 630.200, 83.500], ["M9", 630.200, 91.500], ["M9", 694.200, 83.500], ["M9", 694.200, 91.500], ["M9", 681.400, 83.500], ["M9", 681.400, 91.500], ["M9", 745.400, 83.500], ["M9", 745.400, 91.500], ["M9", 732.600, 83.500], ["M9", 732.600, 91.500], ["M9", 783.800, 83.500], ["M9", 783.800, 91.500], ["M9", 835.000, 83.500], ["M9", 835.000, 91.500], ["M9", 886.200, 83.500], ["M9", 886.200, 91.500], ["M9", 937.400, 83.500], ["M9", 937.400, 91.500], ["M9", 988.600, 83.500], ["M9", 988.600, 91.500], ["M9", 1039.800, 83.500], ["M9", 1039.800, 91.500], ["M9", 1091.000, 83.500], ["M9", 1091.000, 91.500], ["M9", 41.400, 133.500], ["M9", 41.400, 141.500], ["M9", 92.600, 133.500], ["M9", 92.600, 141.500], ["M9", 79.800, 133.500], ["M9", 79.800, 141.500], ["M9", 143.800, 133.500], ["M9", 143.800, 141.500], ["M9", 131.000, 133.500], ["M9", 131.000, 141.500], ["M9", 195.000, 133.500], ["M9", 195.000, 141.500], ["M9", 182.200, 133.500], ["M9", 182.200, 141.500], ["M9", 233.400, 133.500], ["M9", 233.400, 141.500], ["M9", 284.600, 133.500], ["M9", 284.600, 141.500], ["M9", 335.800, 133.500], ["M9", 335.800, 141.500], ["M9", 387.000, 133.500], ["M9", 387.000, 141.500], ["M9", 438.200, 133.500], ["M9", 438.200, 141.500], ["M9", 489.400, 133.500], ["M9", 489.400, 141.500], ["M9", 540.600, 133.500], ["M9", 540.600, 141.500], ["M9", 591.800, 133.500], ["M9", 591.800, 141.500], ["M9", 643.000, 133.500], ["M9", 643.000, 141.500], ["M9", 630.200, 133.500], ["M9", 630.200, 141.500], ["M9", 694.200, 133.500], ["M9", 694.200, 141.500], ["M9", 681.400, 133.500], ["M9", 681.400, 141.500], ["M9", 745.400, 133.500], ["M9", 745.400, 141.500], ["M9", 732.600, 133.500], ["M9", 732.600, 141.500], ["M9", 783.800, 133.500], ["M9", 783.800, 141.500], ["M9", 835.000, 133.500], ["M9", 835.000, 141.500], ["M9", 886.200, 133.500], ["M9", 886.200, 141.500], ["M9", 937.400, 133.500], ["M9", 937.400, 141.500], ["M9", 988.600, 133.500], ["M9", 988.600, 141.500], ["M9", 1039.800, 133.500], ["M9", 1039.800, 141.500], ["M9", 1091.000, 133.500], ["M9", 1091.000, 141.500], ["M9", 41.400, 183.500], ["M9", 41.400, 191.500], ["M9", 92.600, 183.500], ["M9", 92.600, 191.500], ["M9", 79.800, 183.500], ["M9", 79.800, 191.500], ["M9", 143.800, 183.500], ["M9", 143.800, 191.500], ["M9", 131.000, 183.500], ["M9", 131.000, 191.500], ["M9", 195.000, 183.500], ["M9", 195.000, 191.500], ["M9", 182.200, 183.500], ["M9", 182.200, 191.500], ["M9", 41.400, 233.500], ["M9", 41.400, 241.500], ["M9", 92.600, 233.500], ["M9", 92.600, 241.500], ["M9", 79.800, 233.500], ["M9", 79.800, 241.500], ["M9", 143.800, 233.500], ["M9", 143.800, 241.500], ["M9", 131.000, 233.500], ["M9", 131.000, 241.500], ["M9", 195.000, 233.500], ["M9", 195.000, 241.500], ["M9", 182.200, 233.500], ["M9", 182.200, 241.500], ["M9", 41.400, 283.500], ["M9", 41.400, 291.500], ["M9", 92.600, 283.500], ["M9", 92.600, 291.500], ["M9", 79.800, 283.500], ["M9", 79.800, 291.500], ["M9", 143.800, 283.500], ["M9", 143.800, 291.500], ["M9", 131.000, 283.500], ["M9", 131.000, 291.500], ["M9", 195.000, 283.500], ["M9", 195.000, 291.500], ["M9", 182.200, 283.500], ["M9", 182.200, 291.500], ["M9", 41.400, 333.500], ["M9", 41.400, 341.500], ["M9", 92.600, 333.500], ["M9", 92.600, 341.500], ["M9", 79.800, 333.500], ["M9", 79.800, 341.500], ["M9", 143.800, 333.500], ["M9", 143.800, 341.500], ["M9", 131.000, 333.500], ["M9", 131.000, 341.500], ["M9", 195.000, 333.500], ["M9", 195.000, 341.500], ["M9", 182.200, 333.500], ["M9", 182.200, 341.500], ["M9", 41.400, 383.500], ["M9", 41.400, 391.500], ["M9", 92.600, 383.500], ["M9", 92.600, 391.500], ["M9", 79.800, 383.500], ["M9", 79.800, 391.500], ["M9", 143.800, 383.500], ["M9", 143.800, 391.500], ["M9", 131.000, 383.500], ["M9", 131.000, 391.500], ["M9", 195.000, 383.500], ["M9", 195.000, 391.500], ["M9", 182.200, 383.500], ["M9", 182.200, 391.500], ["M9", 41.400, 433.500], ["M9", 41.400, 441.500], ["M9", 92.600, 433.500], ["M9", 92.600, 441.500], ["M9", 79.800, 433.500], ["M9", 79.800, 441.500], ["M9", 143.800, 433.500], ["M9", 143.800, 441.500], ["M9", 131.000, 433.500], ["M9", 131.000, 441.500], ["M9", 195.000, 433.500], ["M9", 195.000, 441.500], ["M9", 182.200, 433.500], ["M9", 182.200, 441.500], ["M9", 41.400, 483.500], ["M9", 41.400, 491.500], ["M9", 92.600, 483.500], ["M9", 92.600, 491.500], ["M9", 79.800, 483.500], ["M9", 79.800, 491.500], ["M9", 143.800, 483.500], ["M9", 143.800, 491.500], ["M9", 131.000, 483.500], ["M9", 131.000, 491.500], ["M9", 195.000, 483.500], ["M9", 195.000, 491.500], ["M9", 182.200, 483.500], ["M9", 182.200, 491.500], ["M9", 41.400, 533.500], ["M9", 41.400, 541.500], ["M9", 92.600, 533.500], ["M9", 92.600, 541.500], ["M9", 79.800, 533.500], ["M9", 79.800, 541.500], ["M9", 143.800, 533.500], ["M9", 143.800, 541.500], ["M9", 131.000, 533.500], ["M9", 131.000, 541.500], ["M9", 195.000, 533.500], ["M9", 195.000, 541.500], ["M9", 182.200, 533.500], ["M9", 182.200, 541.500], ["M9", 41.400, 583.500], ["M9", 41.400, 591.500], ["M9", 92.600, 583.500], ["M9", 92.600, 591.500], ["M9", 79.800, 583.500], ["M9", 79.800, 591.500], ["M9", 143.800, 583.500], ["M9", 143.800, 591.500], ["M9", 131.000, 583.500], ["M9", 131.000, 591.500], ["M9", 195.000, 583.500], ["M9", 195.000, 591.500], ["M9", 182.200, 583.500], ["M9", 182.200, 591.500]]

# Structure
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the block answers OKAY (0) or SLVERR (2) only, as the interface specification's AXI4-Lite port list says, so bit 0 of each response is always 0"
