# revision D0's layout settings: C1's netlist in the smaller 3:2 outline. They override the
# flow's defaults (flow/config.mk) on D0's make command line, and scripts/check_floorplan.tcl
# holds D0's own figures against them.

# outline: 498 rows of 0.27 um, the largest whole number of row pairs whose die, with C0's
# margins (3.24 um east and west, 2.16 um north and south), stays under the 29,000 um2 goal;
# core 201.69 x 134.46 um, die 208.17 x 138.78 um (28,890 um2)
D0_CORE_WIDTH = 201.69
D0_CORE_HEIGHT = 134.46

# the final utilization bar of D0 (cells, taps and macros over the core, in percent)
D0_FINAL_UTILIZATION = 85

# macro channels and halos (um), and each macro's pin edge on an M5 track
D0_MACRO_CHANNEL = 10
D0_MACRO_HALO = 2
D0_MACRO_PIN_TRACK = 1

# pins at least this far apart (um), nine M4 tracks, so that the 99 front-end pins fill the
# 46.45 um band between the symbol-store rows instead of packing at one end of it; ten tracks
# (0.48 um) leave 97 places for the 99 pins
D0_PIN_MIN_DISTANCE = 0.432

# the store's pin registers are left to the placer, since fixing them in its channels gave a 157 um second hop (run d04)

# global placement at the final density: each cell padded on both sides by this many sites,
# and the density target that the padded cells fill
D0_PLACE_PADDING = 2
D0_PLACE_DENSITY = 0.80

# spare groups: C0's 28, one at each register cluster of d0/spare_clusters.tcl and the rest
# on a grid, from this pitch (um) down until enough grid points are free
D0_SPARE_GROUPS = 28
D0_SPARE_PITCH = 28
D0_SPARE_CLUSTER_FILE = d0/spare_clusters.tcl

D0_LAYOUT = CORE_WIDTH=$(D0_CORE_WIDTH) CORE_HEIGHT=$(D0_CORE_HEIGHT) MACRO_CHANNEL=$(D0_MACRO_CHANNEL) \
  MACRO_HALO=$(D0_MACRO_HALO) MACRO_PIN_TRACK=$(D0_MACRO_PIN_TRACK) PIN_MIN_DISTANCE=$(D0_PIN_MIN_DISTANCE) \
  PLACE_PADDING=$(D0_PLACE_PADDING) PLACE_DENSITY=$(D0_PLACE_DENSITY) \
  SPARE_GROUPS=$(D0_SPARE_GROUPS) SPARE_PITCH=$(D0_SPARE_PITCH) SPARE_CLUSTER_FILE=$(D0_SPARE_CLUSTER_FILE) \
  FINAL_UTILIZATION=$(D0_FINAL_UTILIZATION) PLACER_REPAIR=0
