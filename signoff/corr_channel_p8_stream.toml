# Study configuration of release 1.3's partition, with power and drop over the photon stream
include = "signoff/corr_channel_p8.toml"

# From the first sweep (bench cycle 44,544) to the edge that takes the last echo record (49,484)
[power]
from_ns = 334256.25
to_ns = 371306.25
