# Study configuration of release 1.3's top, with power and drop over the photon stream
include = "signoff/coruh_corr_p8.toml"

# From the first sweep (bench cycle 44,544) to the edge that takes the last echo record (49,484).
# Each partition counts at its own figure in the same window (study corr_channel_p8_stream), not
# at the whole run's figure of its sign-off report.
[power]
from_ns = 334256.25
to_ns = 371306.25
macro_mw.corr_channel_p8 = 80.265   # generated from the study corr_channel_p8_stream by scripts/power_macro.py
