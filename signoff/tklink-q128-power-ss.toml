# The power check at the slow corner for the derivative, for the leakage figures of the design plan
include = "signoff/tklink-q128.toml"
name = "tklink-q128-power-ss"

[power]
corner = "SS"
