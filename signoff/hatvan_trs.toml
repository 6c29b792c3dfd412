include = "signoff/hatvan_trs.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth/hatvan_trs.v"
def = "build/flow/6_final/final.def"
gds = "build/flow/6_final/final.gds"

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

# the grid is fed from 16 um bump pads on a 50 um grid for each rail; these points are
# written by flow/pad_sources.tcl (make pad-sources) for the die as built
[power]
sources.VDD = [["M9", 60.740, 8.990], ["M9", 60.740, 12.990], ["M9", 60.740, 16.990], ["M9", 60.740, 20.990], ["M9", 50.740, 8.990], ["M9", 50.740, 12.990], ["M9", 50.740, 16.990], ["M9", 50.740, 20.990], ["M9", 60.740, 58.990], ["M9", 60.740, 62.990], ["M9", 60.740, 66.990], ["M9", 60.740, 70.990], ["M9", 50.740, 58.990], ["M9", 50.740, 62.990], ["M9", 50.740, 66.990], ["M9", 50.740, 70.990], ["M9", 60.740, 108.990], ["M9", 60.740, 112.990], ["M9", 60.740, 116.990], ["M9", 60.740, 120.990], ["M9", 50.740, 108.990], ["M9", 50.740, 112.990], ["M9", 50.740, 116.990], ["M9", 50.740, 120.990], ["M9", 110.740, 8.990], ["M9", 110.740, 12.990], ["M9", 110.740, 16.990], ["M9", 110.740, 20.990], ["M9", 100.740, 8.990], ["M9", 100.740, 12.990], ["M9", 100.740, 16.990], ["M9", 100.740, 20.990], ["M9", 110.740, 58.990], ["M9", 110.740, 62.990], ["M9", 110.740, 66.990], ["M9", 110.740, 70.990], ["M9", 100.740, 58.990], ["M9", 100.740, 62.990], ["M9", 100.740, 66.990], ["M9", 100.740, 70.990], ["M9", 110.740, 108.990], ["M9", 110.740, 112.990], ["M9", 110.740, 116.990], ["M9", 110.740, 120.990], ["M9", 100.740, 108.990], ["M9", 100.740, 112.990], ["M9", 100.740, 116.990], ["M9", 100.740, 120.990], ["M9", 160.740, 8.990], ["M9", 160.740, 12.990], ["M9", 160.740, 16.990], ["M9", 160.740, 20.990], ["M9", 150.740, 8.990], ["M9", 150.740, 12.990], ["M9", 150.740, 16.990], ["M9", 150.740, 20.990], ["M9", 160.740, 58.990], ["M9", 160.740, 62.990], ["M9", 160.740, 66.990], ["M9", 160.740, 70.990], ["M9", 150.740, 58.990], ["M9", 150.740, 62.990], ["M9", 150.740, 66.990], ["M9", 150.740, 70.990], ["M9", 160.740, 108.990], ["M9", 160.740, 112.990], ["M9", 160.740, 116.990], ["M9", 160.740, 120.990], ["M9", 150.740, 108.990], ["M9", 150.740, 112.990], ["M9", 150.740, 116.990], ["M9", 150.740, 120.990], ["M9", 210.740, 8.990], ["M9", 210.740, 12.990], ["M9", 210.740, 16.990], ["M9", 210.740, 20.990], ["M9", 200.740, 8.990], ["M9", 200.740, 12.990], ["M9", 200.740, 16.990], ["M9", 200.740, 20.990], ["M9", 210.740, 58.990], ["M9", 210.740, 62.990], ["M9", 210.740, 66.990], ["M9", 210.740, 70.990], ["M9", 200.740, 58.990], ["M9", 200.740, 62.990], ["M9", 200.740, 66.990], ["M9", 200.740, 70.990], ["M9", 210.740, 108.990], ["M9", 210.740, 112.990], ["M9", 210.740, 116.990], ["M9", 210.740, 120.990], ["M9", 200.740, 108.990], ["M9", 200.740, 112.990], ["M9", 200.740, 116.990], ["M9", 200.740, 120.990]]
sources.VSS = [["M9", 35.740, 33.990], ["M9", 35.740, 37.990], ["M9", 35.740, 41.990], ["M9", 35.740, 45.990], ["M9", 25.740, 33.990], ["M9", 25.740, 37.990], ["M9", 25.740, 41.990], ["M9", 25.740, 45.990], ["M9", 35.740, 83.990], ["M9", 35.740, 87.990], ["M9", 35.740, 91.990], ["M9", 35.740, 95.990], ["M9", 25.740, 83.990], ["M9", 25.740, 87.990], ["M9", 25.740, 91.990], ["M9", 25.740, 95.990], ["M9", 35.740, 133.990], ["M9", 35.740, 137.990], ["M9", 35.740, 141.990], ["M9", 35.740, 145.990], ["M9", 25.740, 133.990], ["M9", 25.740, 137.990], ["M9", 25.740, 141.990], ["M9", 25.740, 145.990], ["M9", 85.740, 33.990], ["M9", 85.740, 37.990], ["M9", 85.740, 41.990], ["M9", 85.740, 45.990], ["M9", 75.740, 33.990], ["M9", 75.740, 37.990], ["M9", 75.740, 41.990], ["M9", 75.740, 45.990], ["M9", 85.740, 83.990], ["M9", 85.740, 87.990], ["M9", 85.740, 91.990], ["M9", 85.740, 95.990], ["M9", 75.740, 83.990], ["M9", 75.740, 87.990], ["M9", 75.740, 91.990], ["M9", 75.740, 95.990], ["M9", 85.740, 133.990], ["M9", 85.740, 137.990], ["M9", 85.740, 141.990], ["M9", 85.740, 145.990], ["M9", 75.740, 133.990], ["M9", 75.740, 137.990], ["M9", 75.740, 141.990], ["M9", 75.740, 145.990], ["M9", 135.740, 33.990], ["M9", 135.740, 37.990], ["M9", 135.740, 41.990], ["M9", 135.740, 45.990], ["M9", 125.740, 33.990], ["M9", 125.740, 37.990], ["M9", 125.740, 41.990], ["M9", 125.740, 45.990], ["M9", 135.740, 83.990], ["M9", 135.740, 87.990], ["M9", 135.740, 91.990], ["M9", 135.740, 95.990], ["M9", 125.740, 83.990], ["M9", 125.740, 87.990], ["M9", 125.740, 91.990], ["M9", 125.740, 95.990], ["M9", 135.740, 133.990], ["M9", 135.740, 137.990], ["M9", 135.740, 141.990], ["M9", 135.740, 145.990], ["M9", 125.740, 133.990], ["M9", 125.740, 137.990], ["M9", 125.740, 141.990], ["M9", 125.740, 145.990], ["M9", 185.740, 33.990], ["M9", 185.740, 37.990], ["M9", 185.740, 41.990], ["M9", 185.740, 45.990], ["M9", 175.740, 33.990], ["M9", 175.740, 37.990], ["M9", 175.740, 41.990], ["M9", 175.740, 45.990], ["M9", 185.740, 83.990], ["M9", 185.740, 87.990], ["M9", 185.740, 91.990], ["M9", 185.740, 95.990], ["M9", 175.740, 83.990], ["M9", 175.740, 87.990], ["M9", 175.740, 91.990], ["M9", 175.740, 95.990], ["M9", 185.740, 133.990], ["M9", 185.740, 137.990], ["M9", 185.740, 141.990], ["M9", 185.740, 145.990], ["M9", 175.740, 133.990], ["M9", 175.740, 137.990], ["M9", 175.740, 141.990], ["M9", 175.740, 145.990]]

# scan flops, their enable and the chain ports come in with the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after placement; scan_en is 0 in functional mode"

# front-end FIFO: Gray pointers and the reset bridge's request, acknowledge, stop and cut
# flags each cross through a two-stage synchroniser, and the words are read only behind
# the synchronised write pointer
[[crossing]]
scheme = "synchroniser"
from = ["u_fe_cdc.write_gray", "u_fe_cdc.read_gray", "u_fe_cdc.core_ack", "u_fe_cdc.core_req", "u_fe_cdc.fe_stop", "u_fe_cdc.fe_cut"]
reason = "Gray-coded FIFO pointers and single-bit handshake flags of the reset bridge"

[[crossing]]
scheme = "qualified"
from = ["u_fe_cdc.memory*"]
reason = "FIFO words, read only at addresses that the synchronised write pointer has passed"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fe_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a two-stage reset synchroniser in every domain that it clears"

# the core reset, once synchronised, is synchronised again into clk_fe to take fe_ready low
[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage2"]
modes = ["func"]
reason = "the synchronised core reset clears the front-end side through a reset synchroniser of clk_fe"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_fe_n"]
modes = ["shift"]
reason = "test_mode takes each reset straight from its pin past the synchronisers in scan shift, so no register changes on it while the chains shift"

