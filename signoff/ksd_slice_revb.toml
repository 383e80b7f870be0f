# ksd_slice revision B: the ECO on the routed revision A database (eco/ksd_slice_revb.tcl)
include = "signoff/ksd_slice.limits.toml"
design = "designs/ksd_slice.json"

[vars]
revision_a = "build/ksd_slice"
revision_b = "build/ksd_slice_revb"

[files]
synth = "$revision_b/1_synth.v"
odb = "$revision_b/6_final.odb"
gds = "$revision_b/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ksd_slice_revb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ksd_slice_revb_shift.sdc"]

# The ECO adds, sizes and moves data cells only; the slice's pins stay where revision A put them.
# The start is revision A's final layout as the DEF that its final stage writes from the same database:
# when the ECO changes nothing, revision B's database is byte for byte revision A's, and the check
# refuses a start that is the final layout's own file ('frozen.start is the final layout itself').
[frozen]
start = "$revision_a/6_final.def"
keep = ["ports", "clock_tree", "logic", "outline", "pins"]

# Port budgets of the slice inside the revision B top, as the SDC derives them (fill 50%, digits 55%)
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "fill_*"
input_pct = [0, 50]

[[timing.port]]
name = "cfg_*"
input_pct = [0, 50]

[[timing.port]]
name = "rst_n"
input_pct = [0, 50]

[[timing.port]]
name = "credit_*"
input_pct = [0, 45]

[[timing.port]]
name = "digit_*"
output_pct = [0, 55]

[[timing.port]]
name = "status_*"
output_pct = [0, 50]

[[timing.port]]
name = "scan_*"
input_pct = [0, 40]
output_pct = [0, 40]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after synthesis, the chains are stitched after global placement, and the clock gates' test enables move to scan_en"

# Structure
[[allow]]
what = "constant_output"
names = ["digit_n_count[0]", "digit_e_count[0]"]
reason = "a beat always holds an even number of residues, so bit 0 of the count is always 0"

[[allow]]
what = "unread_input"
names = ["cfg_lines[7]"]
reason = "the slice keeps the last line of a tile, L - 1, in 7 bits; for L from 1 to 128 that never needs bit 7 of L"
