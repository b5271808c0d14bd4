# Study configuration of release 1.3's partition, with power and drop over the code load
include = "signoff/corr_channel_p8.toml"

# From the start of the run, reset included, to the first sweep (bench cycle 44,544)
[power]
from_ns = 0.0
to_ns = 334256.25
