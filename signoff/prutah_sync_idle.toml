include = "signoff/prutah_sync.toml"

# Idle power study on the case and window of sync_chain_idle.toml. Each partition counts with the power
# of the run that the sign-off finds for its GDS, so make power-idle takes the block from this run's own
# cells and the partition's idle run.
[power]
workload = "test=workload +case=../../sim/power/cases/idle"
from_ns = 8874
to_ns = 13683
