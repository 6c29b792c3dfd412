# revision C0 over the last filter design of the workload run: C0's configuration with only the
# power window set. In that run the solver's design runs from 185,689.8 ns to 188,182.8 ns (the
# design_running flag, tests/probe); the window holds it with about 40 ns on each side
include = "signoff/hatvan_trs_c0.toml"

[power]
from_ns = 185650
to_ns = 188220
