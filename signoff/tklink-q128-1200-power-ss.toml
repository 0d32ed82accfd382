# The power check at the slow corner for the derivative's 1.2 GHz grade, for the leakage figures of the design plan.
# It keeps the grade's name, which the included configuration sets.
include = "signoff/tklink-q128-1200.toml"

[power]
corner = "SS"
