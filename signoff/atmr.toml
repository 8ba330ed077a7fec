include = "signoff/atmr.limits.toml"
design = "design.json"

# At about 140,000 cells after the clock tree, the tools take several
# times as long as on the small blocks their time-outs are set for.
patience = 3

# the final stage is the finishing stage's, 8_final; -D stage=9_eco
# judges the ECO stage's database once that stage has been run
[vars]
stage = "8_final"

[files]
synth = "build/flow/synth/atmr.v"
odb = "build/flow/$stage.odb"
gds = "build/flow/$stage.gds"

[[mode]]
name = "func"
sdc = ["flow/atmr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/atmr_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin after the floorplan and stitches the 16 chains after global placement"

[[allow]]
what = "unread_input"
names = ["ref_data[120]", "ref_data[121]", "ref_data[122]", "ref_data[123]", "ref_data[124]", "ref_data[125]", "ref_data[126]", "ref_data[127]"]
reason = "a reference beat carries twelve 10-bit samples in bits 119:0, and bits 127:120 are ignored (Ubatuba-ATMR interface, reference stream)"
