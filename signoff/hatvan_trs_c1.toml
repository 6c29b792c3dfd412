include = "signoff/hatvan_trs_c1.limits.toml"
design = "design_c1.json"

# revision C1: C0's final routed layout changed in metal alone, with C0's spare cells; its RTL
# (C0's with eco/c1_rtl.patch) is synthesized only as the reference of the equivalence check
[vars]
c0 = "build/c0"
c1 = "build/c1"

[files]
synth = "$c1/1_synth/hatvan_trs.v"
def = "$c1/3_final/final.def"
gds = "$c1/3_final/final.gds"

# a respin of C0's masks: every cell keeps its master and place, fill and spares included, and
# the wires and vias from V5 up stay as they are, so only M1 to M5 and V1 to V4 change
[frozen]
start = "$c0/eco/3_final/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]

# the patch adds, removes, resizes and moves no cell, and reroutes only its own nets
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 60

# revision B0's constraints: 10 ps of hold uncertainty and the 90 ps data transition
[[mode]]
name = "func"
sdc = ["eco/hatvan_trs_b0_func.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/hatvan_trs_b0_shift.sdc"]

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
# written by flow/pad_sources.tcl (make pad-sources) for the die and M9 straps as built
[power]
sources.VDD = [["M9", 58.240, 8.990], ["M9", 58.240, 12.990], ["M9", 58.240, 16.990], ["M9", 58.240, 20.990], ["M9", 51.240, 8.990], ["M9", 51.240, 12.990], ["M9", 51.240, 16.990], ["M9", 51.240, 20.990], ["M9", 58.240, 58.990], ["M9", 58.240, 62.990], ["M9", 58.240, 66.990], ["M9", 58.240, 70.990], ["M9", 51.240, 58.990], ["M9", 51.240, 62.990], ["M9", 51.240, 66.990], ["M9", 51.240, 70.990], ["M9", 58.240, 108.990], ["M9", 58.240, 112.990], ["M9", 58.240, 116.990], ["M9", 58.240, 120.990], ["M9", 51.240, 108.990], ["M9", 51.240, 112.990], ["M9", 51.240, 116.990], ["M9", 51.240, 120.990], ["M9", 107.240, 8.990], ["M9", 107.240, 12.990], ["M9", 107.240, 16.990], ["M9", 107.240, 20.990], ["M9", 100.240, 8.990], ["M9", 100.240, 12.990], ["M9", 100.240, 16.990], ["M9", 100.240, 20.990], ["M9", 107.240, 58.990], ["M9", 107.240, 62.990], ["M9", 107.240, 66.990], ["M9", 107.240, 70.990], ["M9", 100.240, 58.990], ["M9", 100.240, 62.990], ["M9", 100.240, 66.990], ["M9", 100.240, 70.990], ["M9", 107.240, 108.990], ["M9", 107.240, 112.990], ["M9", 107.240, 116.990], ["M9", 107.240, 120.990], ["M9", 100.240, 108.990], ["M9", 100.240, 112.990], ["M9", 100.240, 116.990], ["M9", 100.240, 120.990], ["M9", 156.240, 8.990], ["M9", 156.240, 12.990], ["M9", 156.240, 16.990], ["M9", 156.240, 20.990], ["M9", 149.240, 8.990], ["M9", 149.240, 12.990], ["M9", 149.240, 16.990], ["M9", 149.240, 20.990], ["M9", 156.240, 58.990], ["M9", 156.240, 62.990], ["M9", 156.240, 66.990], ["M9", 156.240, 70.990], ["M9", 149.240, 58.990], ["M9", 149.240, 62.990], ["M9", 149.240, 66.990], ["M9", 149.240, 70.990], ["M9", 156.240, 108.990], ["M9", 156.240, 112.990], ["M9", 156.240, 116.990], ["M9", 156.240, 120.990], ["M9", 149.240, 108.990], ["M9", 149.240, 112.990], ["M9", 149.240, 116.990], ["M9", 149.240, 120.990], ["M9", 212.240, 8.990], ["M9", 212.240, 12.990], ["M9", 212.240, 16.990], ["M9", 212.240, 20.990], ["M9", 205.240, 8.990], ["M9", 205.240, 12.990], ["M9", 205.240, 16.990], ["M9", 205.240, 20.990], ["M9", 198.240, 8.990], ["M9", 198.240, 12.990], ["M9", 198.240, 16.990], ["M9", 198.240, 20.990], ["M9", 212.240, 58.990], ["M9", 212.240, 62.990], ["M9", 212.240, 66.990], ["M9", 212.240, 70.990], ["M9", 205.240, 58.990], ["M9", 205.240, 62.990], ["M9", 205.240, 66.990], ["M9", 205.240, 70.990], ["M9", 198.240, 58.990], ["M9", 198.240, 62.990], ["M9", 198.240, 66.990], ["M9", 198.240, 70.990], ["M9", 212.240, 108.990], ["M9", 212.240, 112.990], ["M9", 212.240, 116.990], ["M9", 212.240, 120.990], ["M9", 205.240, 108.990], ["M9", 205.240, 112.990], ["M9", 205.240, 116.990], ["M9", 205.240, 120.990], ["M9", 198.240, 108.990], ["M9", 198.240, 112.990], ["M9", 198.240, 116.990], ["M9", 198.240, 120.990]]
sources.VSS = [["M9", 33.740, 33.990], ["M9", 33.740, 37.990], ["M9", 33.740, 41.990], ["M9", 33.740, 45.990], ["M9", 26.740, 33.990], ["M9", 26.740, 37.990], ["M9", 26.740, 41.990], ["M9", 26.740, 45.990], ["M9", 19.740, 33.990], ["M9", 19.740, 37.990], ["M9", 19.740, 41.990], ["M9", 19.740, 45.990], ["M9", 33.740, 83.990], ["M9", 33.740, 87.990], ["M9", 33.740, 91.990], ["M9", 33.740, 95.990], ["M9", 26.740, 83.990], ["M9", 26.740, 87.990], ["M9", 26.740, 91.990], ["M9", 26.740, 95.990], ["M9", 19.740, 83.990], ["M9", 19.740, 87.990], ["M9", 19.740, 91.990], ["M9", 19.740, 95.990], ["M9", 33.740, 133.990], ["M9", 33.740, 137.990], ["M9", 33.740, 141.990], ["M9", 33.740, 145.990], ["M9", 26.740, 133.990], ["M9", 26.740, 137.990], ["M9", 26.740, 141.990], ["M9", 26.740, 145.990], ["M9", 19.740, 133.990], ["M9", 19.740, 137.990], ["M9", 19.740, 141.990], ["M9", 19.740, 145.990], ["M9", 82.740, 33.990], ["M9", 82.740, 37.990], ["M9", 82.740, 41.990], ["M9", 82.740, 45.990], ["M9", 75.740, 33.990], ["M9", 75.740, 37.990], ["M9", 75.740, 41.990], ["M9", 75.740, 45.990], ["M9", 82.740, 83.990], ["M9", 82.740, 87.990], ["M9", 82.740, 91.990], ["M9", 82.740, 95.990], ["M9", 75.740, 83.990], ["M9", 75.740, 87.990], ["M9", 75.740, 91.990], ["M9", 75.740, 95.990], ["M9", 82.740, 133.990], ["M9", 82.740, 137.990], ["M9", 82.740, 141.990], ["M9", 82.740, 145.990], ["M9", 75.740, 133.990], ["M9", 75.740, 137.990], ["M9", 75.740, 141.990], ["M9", 75.740, 145.990], ["M9", 131.740, 33.990], ["M9", 131.740, 37.990], ["M9", 131.740, 41.990], ["M9", 131.740, 45.990], ["M9", 124.740, 33.990], ["M9", 124.740, 37.990], ["M9", 124.740, 41.990], ["M9", 124.740, 45.990], ["M9", 131.740, 83.990], ["M9", 131.740, 87.990], ["M9", 131.740, 91.990], ["M9", 131.740, 95.990], ["M9", 124.740, 83.990], ["M9", 124.740, 87.990], ["M9", 124.740, 91.990], ["M9", 124.740, 95.990], ["M9", 131.740, 133.990], ["M9", 131.740, 137.990], ["M9", 131.740, 141.990], ["M9", 131.740, 145.990], ["M9", 124.740, 133.990], ["M9", 124.740, 137.990], ["M9", 124.740, 141.990], ["M9", 124.740, 145.990], ["M9", 180.740, 33.990], ["M9", 180.740, 37.990], ["M9", 180.740, 41.990], ["M9", 180.740, 45.990], ["M9", 173.740, 33.990], ["M9", 173.740, 37.990], ["M9", 173.740, 41.990], ["M9", 173.740, 45.990], ["M9", 180.740, 83.990], ["M9", 180.740, 87.990], ["M9", 180.740, 91.990], ["M9", 180.740, 95.990], ["M9", 173.740, 83.990], ["M9", 173.740, 87.990], ["M9", 173.740, 91.990], ["M9", 173.740, 95.990], ["M9", 180.740, 133.990], ["M9", 180.740, 137.990], ["M9", 180.740, 141.990], ["M9", 180.740, 145.990], ["M9", 173.740, 133.990], ["M9", 173.740, 137.990], ["M9", 173.740, 141.990], ["M9", 173.740, 145.990]]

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

