# Study configuration of release 1.3's top, with power and drop over the code load
include = "signoff/coruh_corr_p8.toml"

# From the start of the run, reset included, to the first sweep (bench cycle 44,544). Each
# partition counts at its own figure in the same window (study corr_channel_p8_load).
[power]
from_ns = 0.0
to_ns = 334256.25
macro_mw.corr_channel_p8 = 20.299   # generated from the study corr_channel_p8_load by scripts/power_macro.py
