# The power check at the slow corner, for the leakage figures of the design plan
include = "signoff/tklink.toml"
name = "tklink-power-ss"

[power]
corner = "SS"
