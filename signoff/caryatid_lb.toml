include = "signoff/caryatid_lb.limits.toml"
design = "design.json"

[files]
synth = "build/caryatid_lb/synth/caryatid_lb.v"
odb = "build/caryatid_lb/final/caryatid_lb.odb"
gds = "build/caryatid_lb/final/caryatid_lb.gds"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[mode]]
name = "full"
sdc = ["constraints/caryatid_lb.full.sdc"]

[[mode]]
name = "park"
sdc = ["constraints/caryatid_lb.park.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/caryatid_lb.shift.sdc"]
