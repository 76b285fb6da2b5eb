include = "signoff/sync_chain.toml"

# Idle power study: the workload run on the case of sim/power/idle_case.py, which holds 12,000 samples of
# background noise before the last packet, counted over the idle part of that stretch (edges 8,533 to 13,157
# at 1,040 ps). The bench reads its case files under tests/cases/, hence the relative path.
[power]
workload = "test=workload +case=../../sim/power/cases/idle"
from_ns = 8874
to_ns = 13683
