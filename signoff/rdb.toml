include = "signoff/rdb.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/rdb/synth/results/asap7/rdb/base/1_2_yosys.v"
odb = "build/rdb/6_final.odb"
gds = "build/rdb/6_final.gds"

[[macro]]
name = "fakeram_256x64"

# the kit's model of the register file has the single-port pins of a RAM
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/rdb.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rdb_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after floorplan and the 40 chains are stitched after global placement"
