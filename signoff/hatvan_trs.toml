include = "signoff/hatvan_trs.limits.toml"
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/hatvan_trs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hatvan_trs_shift.sdc"]

# the kit's models of these macros OR their writes or have other ports
[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/macros/fakeregfile_32x46.sv"]
