# The power check at the slow corner for the 1.2 GHz grade, for the leakage figures of the design plan.
# It keeps the grade's name, which the included configuration sets.
include = "signoff/tklink-1200.toml"

[power]
corner = "SS"
